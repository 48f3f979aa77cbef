"""Idle: clock running, no kernel, for the idle power window."""

from ..image import Run


def build():
    run = Run("idle")
    run.description = "no kernel"
    run.window = (200, 1000)
    run.watchdog = 20000
    return run
