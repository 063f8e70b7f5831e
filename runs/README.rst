Runs
====

Each row is one run that decided something. WNS and hold are at the slow and
fast corner with the specification's uncertainty and 5% derates; before the
clock tree the clocks are ideal. The records beside this file give the report
lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - tile synthesis, ``FIFO_DEPTH`` 3 to 6
     - f738e31
     - netlist
     - +1 to +37 (estimate)
     - 0
     - not timed
     - none
     - none
     - 18,298 to 24,577 cells
     - First synthesis and FIFO depth
   * - strip synthesis, tile as a black box
     - f738e31
     - netlist
     - +8 (estimate)
     - 0
     - not timed
     - none
     - none
     - 13,340 cells
     - First synthesis and FIFO depth
   * - tile placement
     - 0e15b74
     - global placement
     - +99.9
     - 0
     - -9.2 (ideal clocks)
     - 0 (trial route)
     - none
     - 5,977 um2, 56.0%
     - First pass of the tile back end
   * - strip placement, placed tile views
     - 0e15b74
     - global placement
     - -370.7
     - -106,700
     - not timed
     - 1 track (trial route)
     - none
     - 26,588 cells and 10,723 port buffers
     - First pass of the strip back end
   * - tile first pass, layout 1
     - e341785
     - GDS, whole sign-off (FAIL)
     - +123.3
     - 0
     - +4.1
     - 0
     - 0
     - 6,364 um2 cells, die 11,140 um2
     - First pass of the tile back end
   * - tile first pass, layout 2
     - e341785
     - GDS, sign-off of slack, clocks, placement and electrical
     - +115.9
     - 0
     - +6.4
     - 0
     - 0
     - 6,784 um2 cells, die 11,140 um2
     - First pass of the tile back end
   * - tile whole sign-off from a clean checkout
     - c67798b
     - GDS, whole sign-off (FAIL on record only)
     - +115.9
     - 0
     - +6.4
     - 0
     - 0
     - 6,784 um2 cells, die 11,140 um2, 64.0%
     - First pass of the tile back end
   * - strip first pass
     - 31124ff
     - GDS, whole sign-off (FAIL)
     - +30.7
     - 0
     - +11.5
     - 0
     - 0 (240 of 1,200 windows)
     - 36,127 cells, die 115,812 um2
     - Strip to GDS, first pass
   * - tile whole sign-off from a clean checkout, with ``--record``
     - 647b14d
     - GDS, whole sign-off (PASS)
     - +115.9
     - 0
     - +6.4
     - 0
     - 0
     - 6,784 um2 cells, die 11,140 um2, 64.0%
     - Tile sign-off from a clean checkout
   * - tile whole sign-off from a clean checkout, RTL freeze
     - 29a8002
     - GDS, whole sign-off (PASS)
     - +115.9
     - 0
     - +6.4
     - 0
     - 0
     - 6,784 um2 cells, die 11,139.83 um2, 64.0%
     - Both levels signed off from a clean checkout
   * - strip whole sign-off from a clean checkout, RTL freeze
     - 29a8002
     - GDS, whole sign-off (PASS)
     - +91.1
     - 0
     - +7.8
     - 0
     - 0 (240 of 1,200 windows)
     - 29,931 cells, die 115,813.33 um2
     - Both levels signed off from a clean checkout
   * - tile and strip layout trials: tile least delay -15 ps, no hold
       padding at the strip, ``clk_cfg`` gates held at their size
     - 4268c97
     - GDS, the flow's own reports
     - tile +34.4, strip +75.3
     - 0
     - tile +3.2, strip +8.5
     - 1 gcell edge at the strip's global route
     - 0 router violations, no loop
     - strip 194 hold buffers (3,607 before), tile 7,687
     - Clock structure and boundary hold
   * - strip trial with the planned clock trunks
     - 4268c97
     - GDS, the flow's own reports
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0 router violations
     - 477 hold buffers, clock power 3.60 mW
     - Clock structure and boundary hold
   * - tile whole sign-off from a clean checkout, with ``--record``
     - bd8ad5e
     - GDS, whole sign-off (PASS)
     - +127.0
     - 0
     - +5.4
     - 0
     - 0 (36 of 126 windows)
     - 6,814 um2 cells, die 11,139.83 um2, 64.3%
     - Release 1.0: both levels signed off after closure
   * - strip whole sign-off from a clean checkout, with ``--record``
     - bd8ad5e
     - GDS, whole sign-off (FAIL on levels: started before the tile's run
       ended)
     - +94.1
     - 0
     - +5.8
     - 0
     - 0 (240 of 1,200 windows)
     - 26,654 cells, die 115,813.33 um2
     - Release 1.0: both levels signed off after closure
   * - tile release run, ``--release``
     - 761659f
     - GDS, whole sign-off (PASS)
     - +127.0
     - 0
     - +5.4
     - 0
     - 0 (36 of 126 windows)
     - 6,814 um2 cells, die 11,139.83 um2, 64.3%
     - Release 1.0: both levels signed off after closure
   * - strip release run, ``--release``
     - 761659f
     - GDS, whole sign-off (PASS)
     - +94.1
     - 0
     - +5.8
     - 0
     - 0 (240 of 1,200 windows)
     - 26,654 cells, die 115,813.33 um2
     - Release 1.0: both levels signed off after closure
   * - tile whole sign-off, in-order release, ``--record``
     - e4c845a
     - GDS, whole sign-off (PASS)
     - +127.0
     - 0
     - +5.4
     - 0
     - 0 (36 of 126 windows)
     - 6,814 um2 cells, die 11,139.83 um2, 64.3%
     - Release 1.0 from one clean checkout, in order
   * - strip whole sign-off, in-order release, ``--record``
     - e4c845a
     - GDS, whole sign-off (PASS)
     - +94.1
     - 0
     - +5.8
     - 0
     - 0 (240 of 1,200 windows)
     - 26,654 cells, die 115,813.33 um2
     - Release 1.0 from one clean checkout, in order
   * - tile release run, in-order release, ``--release``
     - e4c845a
     - GDS, whole sign-off (PASS)
     - +127.0
     - 0
     - +5.4
     - 0
     - 0 (36 of 126 windows)
     - 6,814 um2 cells, die 11,139.83 um2, 64.3%
     - Release 1.0 from one clean checkout, in order
   * - strip release run, in-order release, ``--release``
     - e4c845a
     - GDS, whole sign-off (PASS)
     - +94.1
     - 0
     - +5.8
     - 0
     - 0 (240 of 1,200 windows)
     - 26,654 cells, die 115,813.33 um2
     - Release 1.0 from one clean checkout, in order
   * - tile ECO of Release 1.1, record run
     - 8403d8a
     - ECO on the routed 1.0 tile, whole sign-off (PASS)
     - +126.9
     - 0
     - +5.4
     - 2 tracks after incremental global route, 0 after detailed route
     - 0 (36 of 126 windows)
     - 38,490 cells (655 added), 6,873 um2 cells
     - Release 1.1: the ECO that holds a closed channel's write lanes low
   * - strip with the ECO tile, record run
     - 8403d8a
     - unchanged strip, whole sign-off (28 passed, ``frozen`` and ``goals`` failed)
     - +94.1
     - 0
     - +5.8
     - unchanged
     - 0 (240 of 1,200 windows)
     - 26,654 cells, no cell added, removed or resized
     - Release 1.1: the ECO that holds a closed channel's write lanes low
   * - tile ECO, clean checkout, ``--release``
     - 5dae671
     - whole sign-off (PASS, record included)
     - +126.9
     - 0
     - +5.4
     - as above
     - 0 (36 of 126 windows)
     - as above
     - Release 1.1: the ECO that holds a closed channel's write lanes low
   * - strip with the ECO tile, clean checkout, first ``--release`` run
     - 5dae671
     - whole sign-off (29 passed, levels and record failed: started before the tile's run ended)
     - +94.1
     - 0
     - +5.8
     - unchanged
     - 0 (240 of 1,200 windows)
     - 26,654 cells
     - Release 1.1: the ECO that holds a closed channel's write lanes low
   * - strip with the ECO tile, clean checkout, second ``--release`` run
     - 5dae671
     - whole sign-off (PASS, levels and record included)
     - +94.1
     - 0
     - +5.8
     - unchanged
     - 0 (240 of 1,200 windows)
     - 26,654 cells, no cell added, removed or resized
     - Release 1.1: the ECO that holds a closed channel's write lanes low
   * - tile ECO, in-order clean checkout, record and ``--release``
     - 8857b5d
     - whole sign-off (PASS 28 record, PASS 29 release)
     - +126.9
     - 0
     - +5.4
     - none
     - 0 (36 of 126 windows)
     - 38,490 cells, 655 added
     - Release 1.1: the ECO that holds a closed channel's write lanes low
   * - strip with the ECO tile, in-order clean checkout, record and ``--release``
     - 8857b5d
     - whole sign-off (PASS 30 record, PASS 31 release, levels, frozen, goals and record included)
     - +94.1
     - 0
     - +5.8
     - unchanged
     - 0 (240 of 1,200 windows)
     - 26,654 cells, no cell added, removed or resized
     - Release 1.1: the ECO that holds a closed channel's write lanes low
   * - tile, first 1.2 record run (working build)
     - 9fbdb2e
     - whole sign-off (26 passed, goals failed: 20.12 mW against 20.0)
     - +74.9
     - 0
     - +2.9
     - none
     - 0 (36 of 126 windows)
     - 31,844 cells, 1,387 hold cells, 6,487.6 um2
     - Release 1.2: hold and port buffers recovered
   * - tile 1.2, clean checkout, record run
     - 026917e
     - whole sign-off (PASS, 27 checks, goals met)
     - +74.6
     - 0
     - +3.0
     - none
     - 0 (36 of 126 windows)
     - 31,844 cells, 1,387 hold cells, 6,444.1 um2, 19.99 mW
     - Release 1.2: hold and port buffers recovered
   * - strip 1.2, clean checkout, record run
     - 026917e
     - whole sign-off (PASS, 29 checks, levels and goals included)
     - +96.1
     - 0
     - +2.0
     - none
     - 0 (240 of 1,200 windows)
     - 26,188 cells, 118 hold buffers, 3,026.9 um2, 170.04 mW
     - Release 1.2: hold and port buffers recovered
   * - tile 1.3, first clean checkout, record run
     - ce7f226
     - whole sign-off (26 passed, goals failed: 20.025 mW against 20.0)
     - +67.8
     - 0
     - +4.0
     - none
     - 0 (36 of 126 windows)
     - 31,836 cells, 6,430.1 um2
     - Release 1.3: every ready low in its logic's reset
   * - tile 1.3, clean checkout, record run
     - 7c3bfaa
     - whole sign-off (PASS, 27 checks, goals met)
     - +59.4
     - 0
     - +3.2
     - none
     - 0 (36 of 126 windows)
     - 30,329 cells, 1,408 hold buffers, 6,313.8 um2, 19.571 mW
     - Release 1.3: every ready low in its logic's reset
   * - strip 1.3, clean checkout, record run
     - 7c3bfaa
     - whole sign-off (PASS, 29 checks, levels and goals included)
     - +137.5
     - 0
     - +3.2
     - none
     - 0 (240 of 1,200 windows)
     - 26,452 cells, 123 hold buffers, 3,046.5 um2, 166.73 mW
     - Release 1.3: every ready low in its logic's reset
   * - tile and strip 1.3, ``--release``
     - cb48834
     - whole sign-off (PASS, tile 28 and strip 30 checks, record included)
     - +59.4, +137.5
     - 0
     - +3.2, +3.2
     - none
     - as above
     - as above
     - Release 1.3: every ready low in its logic's reset
   * - tile 1.4, clean checkout, record run (the layout of 1.3)
     - b171986
     - whole sign-off (PASS, 27 checks, goals met)
     - +59.4
     - 0
     - +3.2
     - none
     - 0 (36 of 126 windows)
     - 30,329 cells, 1,408 hold buffers, 6,313.8 um2, 19.571 mW
     - Release 1.4: the strip's west-edge pins of Release 1.2
   * - strip 1.4, west-edge pins of 1.2, clean checkout, record run
     - b171986
     - whole sign-off (PASS, 29 checks, levels and goals included)
     - +101.5
     - 0
     - +6.6
     - none
     - 0 (240 of 1,200 windows)
     - 26,248 cells, 153 hold buffers, 3,030.5 um2, 166.75 mW
     - Release 1.4: the strip's west-edge pins of Release 1.2
   * - tile and strip 1.4, ``--release``
     - 719c30b
     - whole sign-off (PASS, tile 28 and strip 30 checks, record included)
     - +59.4, +101.5
     - 0
     - +3.2, +6.6
     - none
     - as above
     - as above
     - Release 1.4: the strip's west-edge pins of Release 1.2
   * - tile and strip 1.4, clean checkout, ``make -j2 signoff``, own
       checks again at 08feef3 on the same build
     - 17d5be3, 08feef3
     - whole sign-off (PASS, tile 27 and strip 29 checks), own checks
       (exit 2 at 17d5be3, OWN CHECKS PASS at 08feef3)
     - +59.4, +101.5
     - 0
     - +3.2, +6.6
     - none
     - 0, as in the record runs above
     - 26,248 strip cells, a known miss against 20,000
     - Own checks with their listed misses
