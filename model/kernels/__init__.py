"""Programs of the bench runs, one module per run."""

NAMES = ["workload", "dyn_load", "idle", "two_tiles", "streams", "ordering", "refill", "exchange"]
