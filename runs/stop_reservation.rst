Stop reservation: tests for an FPU push to x31 left in flight
=============================================================

Run ``stop_reservation``: ``make signoff SIGNOFF_JOBS=10`` in the working
checkout at commit ``2509bb0``, started at 16:19 on 2026-12-23 and finished
at 19:45, in three hours and 26 minutes (the top's sign-off 144 minutes and
the drop runs 156, against 83 and 91 in run ``bist_hold``). It is a working
run with ``--record``. The machine was new, with an empty build
folder: ``make tile-backend`` (four threads) and ``make array_top-backend``
(six threads) first rebuilt both levels from the RTL, and gave final DEF,
netlist and SPEF byte for byte those of run ``bist_hold``
(``2183fdc2...`` and ``5efd0910...`` for the final DEFs, ``0723d10e...``
for the top's netlist). The run's own back-end steps found every stage up
to date.

The change
----------

The RTL and the layouts are those of commit ``e85310e`` (run
``bist_hold``). A core that left ``cmd_reserved`` set through stop, start,
halt and reset passed every test, because no bench stopped or reset a tile
while an FPU push to x31 was in flight. Such a result is dropped
(specification, core, FPU issue and results), so the reservation stayed
and the next program's ALU write to x31 waited for ever. Commit
``2509bb0`` adds:

* a case of ``tests/unit/core_tb.sv``: an outside stop and a reset, each
  with an ``fdiv`` to x31 and to x30 in flight, then ALU writes to both
  ports, each of which must push once with its value before ``ecall``;
* the array bench ``tests/unit/array_stop_tb.sv``, read at the ports of
  ``array_top``: tile 0 loops on an ``fdiv`` to x31 and is stopped (four
  rounds) or the array reset (four rounds) at eight moments, then runs a
  program whose first port write is an ALU write to x31 and which must end
  with ``ecall`` and leave its marker in data bank 0;
* that bench as an extra bench of both sign-off configurations, so that
  their mutant and coverage checks count it in working runs.

With the reset of ``cmd_reserved`` removed (``core.sv``, the assignment in
the ``rst | clear`` branch) both benches fail. The core bench fails in the
stop and the reset scenario alike::

    ERROR cycle 4544: stop with an FPU push to x31 in flight: second program ended with ecall: got 1 (00000001), expected 0
    ERROR cycle 4544: stop with an FPU push to x31 in flight: x31 pushes: got 0 (00000000), expected 1

and the array bench fails in every round, a reset round on its own too::

    ERROR register port: read 4000 gave 00000001 rp_err 0, expected 00000000
    ERROR register port: read 0010 gave 00000000 rp_err 0, expected 5a5ac3c3
    round 0: stop after 11 cycles, FAILED

The core bench also fails with the reset of ``bw_reserved`` removed. A
probe build of the array bench (not committed) printed
``cmd_reserved`` at each stop and reset on the good RTL: it was set at all
eight.

Results
-------

The make summary::

    tile-backend         PASS     0 min
    array_top-backend    PASS     0 min
    signoff-tile         PASS    26 min
    drop-runs            PASS   156 min
    check-scan           PASS     1 min
    check-bist           PASS     0 min
    check-xprop          PASS     0 min
    check-slvt           PASS     0 min
    check-clock          PASS     0 min
    signoff-array_top    PASS   144 min
    check-power          PASS    17 min
    check-pin-match      PASS     0 min
    check-full-load      PASS     0 min
    check-scan-top       PASS    27 min
    check-slvt-top       PASS     0 min
    check-clock-top      PASS     2 min
    flat-timing          PASS     2 min
    xcheck               PASS     0 min

Both levels give SIGNOFF PASS and ``signoff/pending`` is empty::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS array_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure that ``--record`` writes to ``runs/signoff.csv`` equals run
``bist_hold``'s, at both levels: tile setup +61.2 ps at SS and hold
+12.2 ps at FF, drop 0.421%; top setup +126.2 ps at SS and hold +7.9 ps at
FF, drop 1.338% (VDD) at 121.1 mW. The function checks with the extra
bench::

    tile       PASS  coverage   lines 97.6%, branches 96.9% (the design's own bench alone 96.7%, 95.7%)
    tile       PASS  mutants    all 93.3%, control 95.0% by every bench (own bench 93.3%, 90.0%)
    array_top  PASS  coverage   lines 96.7%, branches 95.1% (own bench alone 96.6%, 95.0%)
    array_top  PASS  mutants    all 93.3%, control 85.0% by every bench (own bench 90.0%, 85.0%)

The project checks on the final netlists give the lines of run
``bist_hold``, among them::

    check-clock: PASS array_top func slow: global skew 55.7 ps, path skew 88.4 ps setup and 96.1 ps hold (limit 100), insertion 389.2 to 507.1 ps (limit 600), information 117.8 ps
    flat-timing: PASS func slow, 8 tiles flat: setup 44.1 ps (TNS 0.0), hold 28.2 ps (TNS 0.0), 0 unconstrained endpoints (2 more timed only by an exception), 0 loaded nets without parasitics, 0 partly annotated
    flat-timing: PASS func fast, 8 tiles flat: setup 376.3 ps (TNS 0.0), hold 10.1 ps (TNS 0.0), 0 unconstrained endpoints (2 more timed only by an exception), 0 loaded nets without parasitics, 0 partly annotated
    power-ratios: PASS idle cells 9.7% of full load (simulation at SS, limit 15%), two_tiles cells and SRAM 19.0% (simulation at SS, limit 35%); estimate: RTL activity on the tile's final netlist and the top's final netlist, SRAMs as the specification gives
    drop-bars: top: drop 1.338% at the workload's power, bar 1.8 / 1.108 = 1.62% (R estimate 1.094, simulation 1.108; the simulation is larger)

The survivors that no bench catches are those of run ``bist_hold``: 10, 23
and 98 in the tile, 11, 26, 96, 102 and 108 at the top. The fault of this
change is not among the draws of either level.

Not run, and notes
------------------

* No release run has been made. A release counts the design's bench alone,
  which is locked and already holds its twelve runs, so at a release no
  check of the sign-off command sees this fault; ``make ci`` catches it in
  the unit benches.
* The picture, power tables, drop map and pin order are those of run
  ``bist_hold``, since the layouts are the same byte for byte.
