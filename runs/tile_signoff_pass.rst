Tile sign-off from a clean checkout
===================================

The tile was rebuilt from a clean checkout of 647b14d in a build folder of
its own (``make tile-gds tile-routed-views``, then the whole sign-off with
``--record``, six jobs). This is the second layout of the first back-end
pass: port buffers on every signal port and a hold margin of 15 ps. The run
before it, from c67798b, had failed only on the record check, whose pending
row its own ``--record`` had made obsolete; the row was removed in 647b14d.

The verdict is SIGNOFF PASS. Its report, without the notes:

.. code-block:: text

   signoff 1.6d: hbm_tile (block, asap7); logs in build/signoff/hbm_tile
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  lvs          7 of 7 items passed, 188 s
   PASS  equiv        5 of 5 items passed, 399 s
   PASS  crossings    7 of 7 items passed, 535 s
   PASS  parasitics   3 of 3 items passed, 582 s
   PASS  electrical   13 of 13 items passed, 582 s
   PASS  corners      11 of 11 items passed, 584 s
   PASS  slack        30 of 30 items passed, 585 s
   PASS  grid         7 of 7 items passed, 587 s
   PASS  rtl          5 of 5 items passed, 1087 s
   PASS  coverage     3 of 3 items passed, 1390 s
   PASS  routing      6 of 6 items passed, 1640 s
   PASS  exceptions   3 of 3 items passed, 1970 s
   PASS  constrained  19 of 19 items passed, 1971 s
   PASS  clocks       16 of 16 items passed, 1971 s
   PASS  sdc          23 of 23 items passed, 1973 s
   PASS  bench        15 of 15 items passed, 1977 s
   PASS  drc          3 of 3 items passed, 2208 s
   PASS  gatesim      22 of 22 items passed, 2236 s
   PASS  power        4 of 4 items passed, 2333 s
   PASS  mutants      2 of 2 items passed, 2346 s
   PASS  ir           2 of 2 items passed, 2422 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_read_latency_cycles=6 bench_cycles_per_100_bursts=200 synth_cells=24577 die_area_um2=11140 core_area_um2=10673 cell_area_um2=6783.8 wire_length_um=2.3651e+05 power_mw=20.572 period_ns=0.94118 setup_slack_ns=0.11586 hold_slack_ns=0.006367 timed_endpoints=51090 exceptions=8 excepted_endpoints=2796 max_delays_ns=0.94118
   SIGNOFF PASS hbm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The record check compared nothing in this run, because the run wrote the
figures of ``runs/signoff.csv``; later runs are compared against them. The
run read the testbench of 647b14d. The levels check has nothing to judge at
this level. The strip has not yet been run whole against this tile run.
