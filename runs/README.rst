Runs
====

Each run that decided something has a record in this folder. Figures are at
SS unless a corner is given. Hold is given at SS and FF once the clock tree
is built, and with ideal clocks before it. Areas are the placed cell area, and
at the top they include the eight tiles and the eight SRAMs as macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit or state
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area (um2)
     - record
   * - first synthesis, tile
     - scripts of ``6e270cb``
     - synthesis
     - +2 ps (estimate)
     - 0
     -
     -
     -
     - 1,915.9
     - `First synthesis of both levels <synthesis.rst>`_
   * - first synthesis, top
     - scripts of ``6e270cb``
     - synthesis
     - +1 ps (estimate)
     - 0
     -
     -
     -
     - 2,029.0
     - `First synthesis of both levels <synthesis.rst>`_
   * - first placement, tile
     - scripts of ``88041e2``
     - placement with scan and repair
     - +37.3 ps
     - 0
     - +9.2 ps (ideal)
     -
     -
     - 2,282
     - `First placement of both levels <placement.rst>`_
   * - first placement, top
     - scripts of ``88041e2``
     - placement with scan and repair
     - +36.1 ps
     - 0
     - -5.2 ps (ideal)
     -
     -
     - 44,105
     - `First placement of both levels <placement.rst>`_
   * - first routed layout, tile
     - scripts of ``4e3dfe0``
     - GDS and views
     - +34.8 ps
     - 0
     - +30.6 ps, +7.1 ps at FF
     - 0
     - 0
     - 2,384
     - `First routed layout of both levels <layout.rst>`_
   * - first routed layout, top
     - scripts of ``4e3dfe0``
     - GDS and views
     - +67.3 ps
     - 0
     - +22.4 ps, +6.4 ps at FF
     - 0
     - 0
     - 44,703
     - `First routed layout of both levels <layout.rst>`_
   * - partial sign-off, tile
     - first routed layout
     - slack, clocks, DRC, LVS and others
     - +41.9 ps
     - 0
     - +6.8 ps at FF
     -
     - passed
     - 2,361
     - `First routed layout of both levels <layout.rst>`_
   * - partial sign-off, top
     - first routed layout
     - slack, clocks, DRC, LVS and others
     - +91.2 ps
     - 0
     - +6.4 ps at FF
     -
     - passed
     - 4,166 (standard cells)
     - `First routed layout of both levels <layout.rst>`_
   * - whole sign-off, tile
     - first routed layout, ``c63d9ac``
     - SIGNOFF PASS (with ``--record``)
     - +41.9 ps
     - 0
     - +30.2 ps, +6.8 ps at FF
     - 0
     - 0
     - 2,361
     - `Whole sign-off of both levels <signoff.rst>`_
   * - whole sign-off, top
     - first routed layout, ``c63d9ac``
     - SIGNOFF FAIL on static IR drop (VSS 2.77 %)
     - +91.2 ps
     - 0
     - +21.8 ps, +6.4 ps at FF
     - 0
     - 0
     - 4,166 (standard cells)
     - `Whole sign-off of both levels <signoff.rst>`_
   * - whole sign-off, tile, rebuild
     - clean checkout of ``a653de3``
     - SIGNOFF PASS (with ``--record``)
     - +41.9 ps
     - 0
     - +30.2 ps, +6.8 ps at FF
     - 0
     - 0
     - 2,361
     - `Whole sign-off of both levels <signoff.rst>`_
   * - whole sign-off, top, rebuild
     - clean checkout of ``a653de3``
     - SIGNOFF PASS (with ``--record``)
     - +72.3 ps
     - 0
     - +29.6 ps, +8.6 ps at FF
     - 0
     - 0
     - 3,998 (standard cells)
     - `Whole sign-off of both levels <signoff.rst>`_
   * - re-floorplan, top
     - new outlines, nearest-leaf SRAM clocks, hold margin 2 ps
     - routed with ECO (no change)
     - +87.1 ps
     - 0
     - +25.1 ps, +5.2 ps at FF
     - 0
     - 0
     - 15,834 cells added by layout
     - `Re-floorplan at the locked outlines <floorplan.rst>`_
   * - SRAM clocks at the band's mean, no hold padding, top
     - working tree at ``5fca672``
     - routed with ECO (no change)
     - +46.9 ps
     - 0
     - +25.0 ps, +5.0 ps at FF
     - 0
     - 0
     - 15,698 cells added by layout
     - `Re-floorplan at the locked outlines <floorplan.rst>`_
   * - ECO trial with padding, tile
     - first ECO script, before ``c174c56``
     - ECO added 371 hold buffers, routed clean
     - +29.1 ps
     - 0
     - +37.8 ps, +13.1 ps at FF
     - 0
     - 0
     - 2,365
     - `Re-floorplan at the locked outlines <floorplan.rst>`_
   * - partial sign-off, tile and top
     - working build at ``766f2ad``
     - every layout and timing check passed
     - +36.8 ps (tile), +76.3 ps (top)
     - 0
     - +7.0 ps (tile), +4.2 ps (top) at FF
     -
     - 0
     - 2,315 (tile), 3,885 (top)
     - `Re-floorplan at the locked outlines <floorplan.rst>`_
   * - whole sign-off, tile, locked outline
     - clean checkout of ``f558e0b``
     - SIGNOFF PASS (with ``--record``)
     - +36.8 ps
     - 0
     - +25.5 ps, +7.0 ps at FF
     - 0
     - 0
     - 2,315
     - `Whole sign-off of both levels <signoff.rst>`_
   * - whole sign-off, top, locked outline
     - clean checkout of ``f558e0b``
     - SIGNOFF PASS (with ``--record``)
     - +76.3 ps
     - 0
     - +23.0 ps, +4.2 ps at FF
     - 0
     - 0
     - 3,885 (standard cells)
     - `Whole sign-off of both levels <signoff.rst>`_
   * - planned weight tree, top, partial sign-off
     - working build at ``8c19f12``
     - slack, electrical, clocks, SDC and others passed
     - +105.6 ps
     - 0
     - +4.8 ps at FF
     - 0
     -
     - 15,242 cells added by layout
     - `Re-floorplan at the locked outlines <floorplan.rst>`_
   * - whole sign-off and hand-off, tile, release
     - clean checkout of ``8c19f12``
     - SIGNOFF PASS (with ``--record``), hand-off built
     - +36.8 ps
     - 0
     - +25.5 ps, +7.0 ps at FF
     - 0
     - 0
     - 2,315
     - `Whole sign-off of both levels <signoff.rst>`_
   * - whole sign-off and hand-off, top, release
     - clean checkout of ``8c19f12``
     - SIGNOFF PASS (with ``--record``), hand-off built
     - +105.6 ps
     - 0
     - +21.8 ps, +4.8 ps at FF
     - 0
     - 0
     - 3,990 (standard cells)
     - `Whole sign-off of both levels <signoff.rst>`_
   * - functional ECO of release 1.1, top
     - clean checkout of ``44df24c``
     - incremental route on the rebuilt release 1.0 top, 87 cells added,
       8 removed, 0 moved
     - +95.7 ps (extracted before fill)
     - 0
     - +23.7 ps, +4.3 ps at FF
     - 0
     - 0
     - 3,998 (standard cells)
     - `Release 1.1 <release_1.1.rst>`_
   * - whole sign-off and hand-off, tile, release 1.1
     - clean checkout of ``44df24c``
     - SIGNOFF PASS (with ``--record``), hand-off built
     - +36.8 ps
     - 0
     - +25.5 ps, +7.0 ps at FF
     - 0
     - 0
     - 2,315
     - `Release 1.1 <release_1.1.rst>`_
   * - whole sign-off and hand-off, top, release 1.1
     - clean checkout of ``44df24c``
     - SIGNOFF PASS (with ``--record``, ``[frozen]`` in force), hand-off built
     - +105.7 ps
     - 0
     - +22.7 ps, +3.7 ps at FF
     - 0
     - 0
     - 3,998 (standard cells)
     - `Release 1.1 <release_1.1.rst>`_
   * - power and layout-added cells of release 1.1, measured
     - sign-off output of a clean checkout of ``ac29aa8``
     - breakdown of power by class and unit, clock gating, added cells by cause
     -
     -
     -
     -
     -
     - 3,998 (standard cells)
     - `Power and layout-added cells of release 1.1 <power_ac29aa8.rst>`_
   * - release 1.1 netlist, noise cures off, top
     - working tree at ``d908e99``
     - repair on global routes
     - +73.5 ps
     - 0
     - +21.1 ps, +4.1 ps at FF
     - 0
     -
     - 16,833 cells (25,959 with the cures)
     - `Release 1.2 <release_1.2.rst>`_
   * - release 1.2 RTL, first partial sign-off, top
     - working tree before ``276ad81``
     - slack, power, electrical, clocks: port buffer item failed on 9 outputs
     - +126.3 ps
     - 0
     - +5.2 ps at FF
     -
     -
     - own power 23.3 mW
     - `Release 1.2 <release_1.2.rst>`_
   * - tile trials: power-priced synthesis, 27-bit accumulators
     - scratch builds of ``d42c760``
     - GDS, sign-off power check
     -
     -
     -
     - 0
     - 0
     - 9.14 mW, 2,428 um2; 8.62 mW at 53.7 %
     - `Release 1.2 <release_1.2.rst>`_
   * - whole sign-off and hand-off, tile, release 1.2
     - clean checkout of ``d42c760``
     - SIGNOFF OPEN on two goals (with ``--record``), hand-off built
     - +36.8 ps
     - 0
     - +26.0 ps, +6.9 ps at FF
     - 0
     - 0
     - 2,330
     - `Release 1.2 <release_1.2.rst>`_
   * - whole sign-off and hand-off, top, release 1.2
     - clean checkout of ``d42c760``
     - SIGNOFF OPEN on ``levels`` only (with ``--record``), hand-off built
     - +96.7 ps
     - 0
     - +26.3 ps, +5.1 ps at FF
     - 0
     - 0
     - 3,137 (standard cells)
     - `Release 1.2 <release_1.2.rst>`_
   * - repeat whole sign-off, both levels, release 1.2
     - clean checkout of ``bcf6f98``
     - tile OPEN on its goals, top OPEN on ``levels``; record check 15 of 15
       and 17 of 17; every own check passed, power breakdown included
     - +36.8 ps (tile), +96.7 ps (top)
     - 0
     - +6.9 ps (tile), +5.1 ps (top) at FF
     - 0
     - 0
     - 2,330 (tile), 3,137 (top)
     - `Release 1.2 <release_1.2.rst>`_
   * - measurement of the release 1.2 tile by cause (``make tile-causes``)
     - sign-off of ``d42c760``
     - timing in both modes at SS and FF, clock-pin power
     - +36.8 ps
     - 0
     - +26.0 ps, +6.9 ps at FF
     -
     - 0
     - 2,330
     - `Tile causes, release 1.2 <tile_causes_1.2.rst>`_
   * - tile trials of release 1.3 (chain order, repair settings, port
       buffers, delay cells, accumulator forms, Booth multipliers, operand
       copies)
     - working trees between ``d4baf3d`` and ``01a3e07``
     - GDS, sign-off power check
     - +16.5 to +27.3 ps
     - 0
     - +32.9 to +42.6 ps
     - 0
     - 0
     - 2,289.5 to 2,570; 8.16 to 9.64 mW
     - `Release 1.3 <release_1.3.rst>`_
   * - whole sign-off, both levels, release 1.3 candidate
     - clean checkout of ``45dffe6``
     - tile SIGNOFF PASS; top SIGNOFF FAIL on SE-pin slew (139 pins, up to
       325.1 ps against 320 ps)
     - +25.6 ps (tile), +104.5 ps (top)
     - 0
     - +13.8 ps (tile), +4.6 ps (top) at FF
     - 0
     - 0
     - 2,295 (tile), 3,094 (top)
     - `Release 1.3 <release_1.3.rst>`_
   * - whole sign-off and hand-off, both levels, release 1.3
     - clean checkout of ``7c84d34``
     - SIGNOFF PASS at both levels (with ``--record``), every own check
       passed, hand-off built
     - +25.6 ps (tile), +104.3 ps (top)
     - 0
     - +13.8 ps (tile), +4.6 ps (top) at FF
     - 0
     - 0
     - 2,295 (tile), 3,094 (top)
     - `Release 1.3 <release_1.3.rst>`_
   * - metal-only ECO trials on the routed release 1.3 top
     - release 1.3 build, ECO scripts before ``db2811a``
     - ECO routed: with every changed net held to M2 and M3 they were
       routed anew (M4 to M6 wiring removed); with none held, new branches
       on M4 to M7; the kept form holds new nets alone
     - +97.5 ps (layout tool's estimate)
     - 0
     - +5.6 ps at FF
     - 0
     - 0
     - 3,094 (top)
     - `Release 1.4 <release_1.4.rst>`_
   * - whole sign-off, release 1.4 candidate
     - clean checkout of ``76a1685``
     - tile SIGNOFF PASS; top stopped in gatesim (no synthesized release
       1.4 netlist), run ended by hand
     - +25.6 ps (tile)
     - 0
     - +13.8 ps (tile) at FF
     - 0
     -
     - 2,295 (tile)
     - `Release 1.4 <release_1.4.rst>`_
   * - whole sign-off, both levels, release 1.4
     - clean checkout of ``6de4e7e``
     - SIGNOFF PASS at both levels (with ``--record``, ``[frozen]``
       applied); three own checks failed and passed after ``a8b37b4`` in the
       same build
     - +25.6 ps (tile), +104.3 ps (top)
     - 0
     - +13.8 ps (tile), +4.6 ps (top) at FF
     - 0
     - 0
     - 2,295 (tile), 3,094 (top)
     - `Release 1.4 <release_1.4.rst>`_
   * - whole sign-off and hand-off, both levels, release 1.4 repeated
     - clean checkout of ``b99d102``
     - SIGNOFF PASS at both levels (record check 17 of 17), every own check
       passed, hand-off built from a clean tree
     - +25.6 ps (tile), +104.3 ps (top)
     - 0
     - +13.8 ps (tile), +4.6 ps (top) at FF
     - 0
     - 0
     - 2,295 (tile), 3,094 (top)
     - `Release 1.4 <release_1.4.rst>`_

   * - release 1.4 flow at 800 ps, both levels
     - ``e4930d5``
     - routed; sign-off slack, electrical, power, IR and goals
     - +22.0 ps (tile), +27.9 ps (top)
     - 0
     - +13.8 ps (tile), +2.4 ps (top) at FF
     - 0
     -
     - 2,385 (tile), 3,191 (top)
     - `Release 1.5 <release_1.5.rst>`_
   * - tile trials for the 800 ps goals, 17 routed tiles
     - settings and synthesis targets in ``runs/release_1.5.rst``
     - routed; sign-off power, slack on five
     - -69.3 to +24.9 ps
     -
     - +12.1 to +14.1 ps at FF
     - 0
     -
     - 2,288 to 2,385 (tile)
     - `Release 1.5 <release_1.5.rst>`_
   * - whole sign-off, both levels, release 1.5
     - clean checkout of ``62c3121``
     - SIGNOFF PASS at both levels (with ``--record``); every own check
       passed; path classes after ``93c19b7`` in the same build
     - +16.4 ps (tile), +39.8 ps (top)
     - 0
     - +14.0 ps (tile), +6.1 ps (top) at FF
     - 0
     - 0
     - 2,306 (tile), 3,133 (top)
     - `Release 1.5 <release_1.5.rst>`_
   * - whole sign-off and hand-off, both levels, release 1.5 repeated
     - clean checkout of ``93c19b7``
     - SIGNOFF PASS at both levels (record check 17 of 17), every own check
       passed, hand-off built from a clean tree
     - +16.4 ps (tile), +39.8 ps (top)
     - 0
     - +14.0 ps (tile), +6.1 ps (top) at FF
     - 0
     - 0
     - 2,306 (tile), 3,133 (top)
     - `Release 1.5 <release_1.5.rst>`_
   * - crosstalk check on the release 1.5 layouts (its failing case)
     - ``ed7a107`` build, tools of ``ed8dee9``
     - routed; estimate with coupling at SS and FF
     - -105.9 ps (tile), -89.2 ps (top) with coupling
     -
     - -0.3 ps (tile), -30.8 ps (top) at FF with coupling
     - 0
     -
     - 2,306 (tile), 3,133 (top)
     - `Release 1.6 <release_1.6.rst>`_
   * - coupling trials, 4 tile and 13 top layouts and 5 repairs on routed
       databases
     - settings in ``runs/release_1.6.rst``, section "Fixes"
     - routed; crosstalk check and coupling table
     - -98.7 to +4.9 ps (tile), -99.2 to +3.6 ps (top) with coupling
     -
     - -3.1 to +0.5 ps (top) at FF with coupling
     - 0
     -
     - 2,339 to 2,357 (tile, with taps)
     - `Release 1.6 <release_1.6.rst>`_
   * - whole sign-off, both levels, release 1.6
     - clean checkout of ``99246a0``
     - SIGNOFF PASS at both levels (with ``--record``); every own check
       passed; crosstalk check passed at 800 and 893 ps
     - +44.6 ps (tile), +50.6 ps (top); with coupling +4.9, +3.6 ps
     - 0
     - +13.7 ps (tile), +4.4 ps (top) at FF; with coupling +8.0, +0.5 ps
     - 0
     - 0
     - 2,320 (tile), 3,354 (top)
     - `Release 1.6 <release_1.6.rst>`_
   * - release 1.7 checks on the release 1.6 layouts (clock nets' coupling,
       flat layout, noise)
     - the build of ``99246a0``, tools of ``f6cb603`` to ``cc77a1c``
     - routed; clock nets by window, flat session, noise screen
     - -16.0 ps (top, clock coupling, SS); flat drain data -19.1 ps
     -
     - -5.0 ps (top, clock coupling, FF, 306 ends), -0.3 ps (tile)
     - 0
     -
     - 2,320 (tile), 3,354 (top)
     - `Release 1.7 <release_1.7.rst>`_
   * - clock trials, 2 top layouts and one edit in place; setup cure and
       tile drain driver trials
     - ``runs/release_1.7.rst``, section "Cures"
     - routed; clock coupling and flat checks
     - -35.3 to -14.8 ps (top, clock coupling, SS)
     -
     - -6.4 to -1.9 ps (top, clock coupling, FF)
     - 0
     -
     - 2,320 to 2,347 (tile)
     - `Release 1.7 <release_1.7.rst>`_
   * - whole sign-off, both levels, release 1.7
     - clean checkout of ``c8a41a0``
     - SIGNOFF PASS at both levels (with ``--record``); release 1.6's own
       checks passed; the release 1.7 checks report their misses
     - +44.6 ps (tile), +50.9 ps (top); with coupling +4.9, +4.6 ps
     - 0
     - +13.7 ps (tile), +8.1 ps (top) at FF; with coupling +8.0, +1.5 ps
     - 0
     - 0
     - 2,320 (tile), 3,399 (top)
     - `Release 1.7 <release_1.7.rst>`_
   * - release 1.8 top tree trials to the tree stage (one tap low-Vt or SLVT,
       8, 16 and 32 taps)
     - ``runs/release_1.8.rst``, section "Top"
     - tree stage
     - -15.8 to -2.9 ps
     -
     -
     -
     -
     -
     - `Release 1.8 <release_1.8.rst>`_
   * - whole sign-off, both levels, release 1.8, SLVT top leaf trees
     - clean checkout of ``25f08ed``
     - SIGNOFF PASS tile; top FAIL on its own power goal (26.953 mW)
     - +48.6 ps (tile), +34.6 ps (top)
     - 0
     - +6.9 ps (tile), +7.5 ps (top)
     - 0
     - 0
     - 2,323 (tile), 3,418 (top)
     - `Release 1.8 <release_1.8.rst>`_
   * - whole sign-off, both levels, release 1.8, low-Vt top leaf trees
     - clean checkout of ``0061860``
     - SIGNOFF PASS tile; top FAIL on cell area (3,514.1 um2) and one pad's
       slew
     - +48.6 ps (tile), +25.7 ps (top)
     - 0
     - +6.9 ps (tile), +7.3 ps (top)
     - 0
     - 0
     - 2,323 (tile), 3,514 (top)
     - `Release 1.8 <release_1.8.rst>`_
   * - whole sign-off, both levels, release 1.8
     - clean checkout of ``1aa6715``
     - SIGNOFF PASS at both levels (with ``--record``); own checks report
       misses
     - +48.6 ps (tile), +24.8 ps (top); with coupling +15.5, -42.7 ps
     - 0
     - +6.9 ps (tile), +7.4 ps (top); with coupling +2.3, -1.5 ps at FF
     - 0
     - 0
     - 2,323 (tile), 3,479 (top)
     - `Release 1.8 <release_1.8.rst>`_
   * - release 1.9 top laid out anew from the changed RTL
     - RTL of ``f6f0a4c``, scripts of ``b56568d``
     - routed; sign-off placement, power and goals FAIL on cell area
       (3,581.3 um2)
     - +20.8 ps (layout report)
     - 0
     - +7.8 ps at FF (layout report)
     -
     - 0
     - 3,581 (top)
     - `Release 1.9 <release_1.9.rst>`_
   * - release 1.8 top rebuilt, then the frame ECO stage
     - ``b56568d``, then the scripts of ``89dedc1``
     - routed, ECO routed; netlist, LEF and SS view equal to release 1.8's
     - +5.6 ps (layout report)
     - 0
     - +8.6 ps at FF (layout report)
     -
     - 0
     - 3,479 (top)
     - `Release 1.9 <release_1.9.rst>`_
   * - whole sign-off, both levels, release 1.9, first host
     - clean checkout of ``b786d02``
     - SIGNOFF PASS tile; stopped in the top's run after a power run on the
       same layout read own power 26.746 mW (goal 26.7)
     - +48.6 ps (tile)
     - 0
     - +6.9 ps (tile)
     - 0
     - 0
     - 2,323 (tile)
     - `Release 1.9 <release_1.9.rst>`_
   * - whole sign-off, both levels, release 1.9
     - clean checkout of ``b37872e``
     - SIGNOFF PASS at both levels (with ``--record``); own checks report
       release 1.8's misses
     - +48.6 ps (tile), +24.8 ps (top)
     - 0
     - +6.9 ps (tile), +7.4 ps (top)
     - 0
     - 0
     - 2,323 (tile), 3,479 (top)
     - `Release 1.9 <release_1.9.rst>`_

The synthesis slack is the synthesis estimate with ideal clocks, and it times
no hold. The DRC count of the layouts is the router's, and the sign-off rows
give the result of the sign-off DRC deck. The area of a sign-off row is its
standard-cell area. The whole sign-off rows come
from ``signoff run`` on each level, one at a time.
