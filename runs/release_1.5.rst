Release 1.5: the 1.25 GHz grade
================================

Release 1.5 is a faster grade of the release 1.4 block: the same function,
ports, outlines and pins, both levels laid out anew from the release 1.4 RTL,
and signed off with ``clk`` at 800 ps at SS, 0.63 V, 100 C with 5 % OCV, hold
met at SS and FF. Only the period of ``clk`` in ``func`` changed. Uncertainty,
derates, ``cfg_clk``, the shift period and every port budget keep their
absolute values, so the time inside the core on a ring port fell from 376 to
283 ps. The testbench is release 1.4's, file for file, and every bench run
takes ``+period_ns=0.800``.

Paths before any fix
--------------------

Both levels were synthesized and laid out at 800 ps by the release 1.4 flow
as it stood (``e4930d5``), timed by ``signoff run --only slack,electrical``
at each level, and broken down by ``make path-classes`` on sign-off's
netlists and extraction (reports in ``runs/release_1.5/paths_before/``).
Flat timing needs extracted wires, so the table is taken on the routed
layouts. Placed with ideal clocks, the tile had +15.9 ps and the top +70.7 ps
of setup slack at SS. Sign-off gave the tile +22.0 ps setup and +13.8 ps hold
at FF, and the top +27.9 ps and +2.4 ps, with no miss at any level, mode or
corner.

.. list-table:: classes at SS within 30 ps or worst, setup (endpoints within 30 ps)
   :header-rows: 1

   * - class
     - tile alone
     - top alone
     - flat
   * - operands to products
     - +22.0 ps (14)
     -
     - +22.0 ps (112 over eight tiles)
   * - products to accumulator low, high halves
     - +84.1, +46.2 ps
     -
     - +84.1, +46.2 ps
   * - accumulator loop, shadow bank
     - +49.7, +46.6 ps
     -
     - +49.7, +46.6 ps
   * - clock-gate enables: high halves, stage gates
     - +108.7, +169.6 ps
     -
     - +108.7, +219.5 ps
   * - drain select (tile ``drain_data`` registers)
     - +48.7 ps
     -
     - +123.0 ps
   * - stall, weight row, activation, first and last, to every tile endpoint
     -
     - +212.7, +180.9, +166.6, +175.8 ps
     - +216.3, +184.1, +166.7, +174.0 ps
   * - drain control into the tiles, tiles to the drain
     -
     - +225.3, +201.0 ps
     - +226.1, +216.4 ps
   * - ring stop hop, buffer sequencing to the stop (credit loop)
     -
     - +98.1, +94.9 ps
     - +98.1, +94.9 ps
   * - stop to buffer, SRAM inputs, SRAM reads (typical view, 10 % derate)
     -
     - +85.6, +85.6, +188.5 ps (estimates)
     - same
   * - sequencer, the top's clock-gate enables
     -
     - +64.2, +55.6 ps
     - +64.2, +58.4 ps
   * - drain to ``res_*``
     -
     - +169.4 ps
     - +148.5 ps
   * - ring inputs, ring outputs (490 ps)
     -
     - +29.9 ps (1), +64.7 ps
     - +50.7 ps (14), +43.9 ps
   * - inject, weight, ``res_ready`` inputs; their outputs (357 ps)
     -
     - +72.6, +91.1 ps
     - +93.4, +70.3 ps
   * - register ring in, out (2.5 ns)
     -
     - +2,351.9, +2,267.5 ps
     - same

Hold at FF was within 30 ps in the ring stop hop (+6.9 ps, 2,538 endpoints),
the ring inputs (+12.4 ps) and the inject, weight and ``res_ready`` inputs
(+7.6 ps) at the top, and in the accumulator loop (+15.2 ps), shadow bank
(+13.8 ps) and drain select (+21.1 ps) in the tile. Flat, one input of the
top, ``res_ready`` to ``u_drain.space_q``, read -2.0 ps of hold at FF: the
flat reading takes the mean clock arrival of the port registers over the
tiles' registers too, which arrive later, so it is not the port's budget,
which sign-off times at the top alone (+7.6 ps there).

The scan enable tree is held at 0 by case analysis in ``func`` and at 1 in
``shift``, so neither mode times it. Freed, it takes 12 stages and 1,108 ps
from ``scan_en`` to the last clock-gate test enable (981.8 ps of cells,
126.7 ps of wire), which fits the 7.5 ns of ``shift`` with +6.19 ns and
would not fit the 577 ps that the port's ``func`` budget leaves, where it
never switches.

One path of each class, stage by stage (``tile_ss.rpt``, ``top_ss.rpt``,
``flat_ss.rpt``):

* Operands to products: ``input_act[1]`` to ``products[171]``, 19 stages,
  689.7 ps of cells and 7.2 ps of wire, every stage LVT, the launch an
  ``SDFHx2`` LVT (76.7 ps), then an 8 by 8 multiplier of full adders and
  AO/OA gates of 14 to 64 ps each. The cells are the path.
* Products to the accumulator high half: ``products[202]`` to
  ``accum_high[15]``, 16 stages, 660.3 ps of cells and 3.8 ps of wire, an
  RVT product flop (127.2 ps) and LVT logic.
* Stall: ``stall_q`` to ``u_tile7/input_valid``, 7 stages, 438.2 ps of cells
  and 33.9 ps of wire, all RVT, two of them hold delay cells inside the
  tile.
* Weight row: ``wgt_q[40]`` through the planned tree (``wgt_tree_40_*``,
  ``BUFx12f``) to ``u_tile4/input_wgt[40]``, 10 stages, 424.2 ps of cells and
  53.2 ps of wire, all RVT.
* Ring stop hop: ``credit_ok_q`` to ``credits[3]``, 14 stages, 604.6 ps of
  cells and 8.4 ps of wire, LVT and RVT.
* Ring input: ``ccw_in_data[43]`` to ``u_ccw_stop.in_data_q[43]``: three
  stages, all delay cells for hold at FF (``HB4xp67``, ``BUFx2``,
  ``HB1xp67``, 169 ps at SS), 8.8 ps of wire.
* Drain to result: ``res_data_q[97]`` to ``res_data[97]``, the flop
  (134.7 ps) and the port buffer.

The launch and capture clocks in the reports are the late and early arrivals
with their derates, before the common path's pessimism is given back, so
their difference is not skew.

What the table decided: only the tile's multiply-accumulate paths and the
ring inputs came within 30 ps of the clock. The ring inputs' time goes into
the delay cells that hold at FF needs, not into logic, so SLVT would not
move them, and no fix was made at the top. No path across the hierarchy came
within 140 ps, so the top's feeder, stall and drain placement, the tile's
pins and the clock needed no change. No path called for an RTL change.

The tile's goals
----------------

The release 1.4 flow closed timing at 800 ps but not the tile's energy and
area goals: 9.585 mW against 9.40 mW, and 2,385.1 um2 (59.4 %) against
2,315 um2. Against release 1.4's tile at 800 ps by frequency alone
(8.162 mW x 893 / 800 = 9.111 mW), registers and the clock tree scaled as
expected, and the rest came from logic: synthesis for 800 ps built the tile
in 12,888 cells (1,986.3 um2) against 12,204 (1,919.7 um2) for 893 ps, and
the layout added 1,379 repair buffers against 1,122. The instance power of
sign-off's power check splits it so (TT, workload, mW):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.4 at 893 ps, scaled to 800 ps
     - 1.4 flow at 800 ps
     - release 1.5
   * - synthesized gates
     - 3.660
     - 3.908
     - 3.771
   * - registers
     - 3.092
     - 3.121
     - 3.077
   * - repair buffers
     - 1.109
     - 1.262
     - 1.194
   * - clock tree buffers
     - 1.003
     - 1.027
     - 1.077
   * - port buffers, hold cells, clock gates
     - 0.247
     - 0.267
     - 0.221
   * - total
     - 9.111
     - 9.585
     - 9.340

The fixes, each tried on a routed tile with the sign-off power check:

#. Vt. Synthesis builds the tile for 893 ps (``constraints/age_tile/func_893.sdc``,
   the release 1.4 netlist), and the gates of its multiply-accumulate paths
   with under 30 ps of setup slack take SLVT (``flow/common/vt.tcl``). Built
   for 893 ps and laid out at 800 ps without SLVT, the tile missed by
   69.3 ps at sign-off: operands to products -69.3 ps (119 endpoints),
   accumulator high half -43.1 ps, accumulator loop -46.3 ps, shadow bank
   -61.6 ps. Swapped at placement alone, repair turned many back; the swap
   now runs at placement, after the tree and on the global routes, ahead of
   each repair. Registers and clock gates keep their threshold.
#. Energy. The tile's placement and repairs price vectorless power
   (``tools/layout_hooks.tcl``), which moved the setup repair's buffers and
   sizes to where they cost least, and port buffers are kept, since under
   that price a repair took the buffer of ``scan_out[1]`` away (sign-off's
   electrical check failed once on it).
#. Placement, clock and RTL: no change (see above).

.. list-table:: tile trials (sign-off power at TT; setup is sign-off's where given, else the flow's last report)
   :header-rows: 1

   * - trial
     - power
     - cell area
     - setup SS
     - SLVT
     - kept
   * - release 1.4 flow at 800 ps
     - 9.585 mW
     - 2,385.1 um2
     - +22.0 ps
     - 0 %
     - no: power, area
   * - SLVT on operands to products (60 ps, at placement)
     - 9.624 mW
     - 2,384.3 um2
     - +17.1 ps (flow)
     - 8.8 %
     - no
   * - synthesis at high effort
     - 9.770 mW
     - 2,385.0 um2
     - +13.4 ps (flow)
     - 0 %
     - no
   * - SLVT as above and power recovery at placement
     - 9.558 mW
     - 2,364.4 um2
     - +15.4 ps (flow)
     - 8.8 %
     - no
   * - built for 850 ps, SLVT (30 ps), power recovery
     - 9.479 mW
     - 2,357.7 um2
     - +12.5 ps (flow)
     - 13.3 %
     - no
   * - built for 893 ps, SLVT (30 ps) at placement
     - 9.405 mW
     - 2,326.3 um2
     - +0.6 ps (flow)
     - 18.1 %
     - no: power
   * - the same with a margin of 20 ps, of 45 ps
     - 9.495, 9.598 mW
     - 2,326.9, 2,331.8 um2
     - +4.2, -7.4 ps (flow)
     - 16.7, 20.3 %
     - no
   * - built for 893 ps with synthesis's power goal
     - 9.581 mW
     - 2,368.7 um2
     - -7.9 ps (flow)
     - 11.2 %
     - no
   * - LVT only, built for 893 ps with SLVT; built for 800 ps without
     - 9.675, 9.570 mW
     -
     -
     -
     - no: LVT costs power where RVT serves
   * - built for 893 ps, SLVT at placement, tree and global routes
     - 9.399 mW
     - 2,316.8 um2
     - +24.9 ps
     - 12.8 %
     - no: area, no power margin
   * - the same, keeping each cell's Vt in sizing
     - 9.558 mW
     - 2,309.7 um2
     - -20.8 ps (flow)
     - 24.0 %
     - no
   * - the same, spending spare slack on area and power
     - 9.444 mW
     - 2,288.3 um2
     - +7.5 ps (flow)
     - 14.8 %
     - no: power
   * - the same, with energy-priced placement and repair
     - 9.284 mW
     - 2,307.3 um2
     - +9.8 ps
     - 15.2 %
     - no: ``scan_out[1]`` lost its port buffer
   * - and port buffers kept (release 1.5)
     - 9.340 mW
     - 2,305.8 um2
     - +16.4 ps
     - 9.2 % (final)
     - yes

Power varies by some 0.05 mW between layouts that differ only in a setting
of one stage, so a trial was kept only where it cleared its goal by more, or
was needed for another goal. The flow's own last setup report, timed in one
session with both corners loaded, read 6 to 24 ps below sign-off on every
trial that both timed. The all-LVT trials answer the words "LVT elsewhere":
the tile's other cells stay LVT and RVT as synthesis maps them, since an
all-LVT tile drew 0.27 mW more.

The top needed no fix. Its own power at 800 ps in the release 1.4 flow was
26.09 mW against 26.5 mW, its cell area 3,190.8 um2 against 3,500 um2, and
its setup +27.9 ps.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``62c3121`` with an empty build folder: synthesis, layout of both levels to
GDS and views, the whole sign-off of the tile and then of the top with four
jobs, and the own checks. The run took 58 minutes, the two sign-off runs
most of it. Both levels give SIGNOFF PASS::

    PASS  slack        30 of 30 items passed, 194 s
    PASS  power        3 of 3 items passed, 364 s
    SIGNOFF PASS age_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  slack        42 of 42 items passed, 157 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1657 s
    PASS  faults       13 of 13 items passed, 289 s
    SIGNOFF PASS age_top: 31 passed; not applicable: frozen, antenna, record

The own checks of the run passed: flat timing at SS and FF in all nine
groups, skew 46.3 ps at SS and 35.2 ps at FF, the Vt mix, the scan shift of
every chain (4 in the tile, 40 at the top, chain 39 of 75 flops inverting),
the four-state check (48 control outputs known after reset), the routed
floorplan at both levels (tile 57.5 %, top south edge and spine order),
``make pin-compare`` (290 tile and 1,013 top pin shapes equal to release
1.1's), the cells added by layout (top 5,484 of at most 9,000) and the power
breakdown. ``make timing-893`` and ``make crosstalk`` ran. ``make
path-classes`` stopped at the top on a fault of the script (a path point on
a port of the top has no cell); ``93c19b7`` mends it and records
``runs/signoff.csv``, and the report then ran in the same build. That commit
changes no file that the layouts are built from, and the repeat on its clean
checkout (see `Hand-off`_) gave byte-equal DEF files.

Paths after
-----------

``make path-classes`` on the recorded run (reports in
``runs/release_1.5/paths_after/``):

.. list-table:: classes at SS, setup (endpoints within 30 ps); hold at FF
   :header-rows: 1

   * - class
     - before, flat
     - after, flat
     - hold at FF after, alone
   * - operands to products
     - +22.0 ps (112)
     - +16.4 ps (288)
     - +46.6 ps (tile)
   * - products to accumulator low, high halves
     - +84.1, +46.2 ps
     - +40.3, +22.7 ps (24)
     - +23.3, +54.3 ps
   * - accumulator loop, shadow bank
     - +49.7, +46.6 ps
     - +25.4 (40), +28.0 ps (16)
     - +16.2, +14.0 ps
   * - drain select
     - +123.0 ps
     - +127.7 ps
     - +16.8 ps
   * - stall, weight row, activation, first and last, to the tiles
     - +216.3, +184.1, +166.7, +174.0 ps
     - +225.6, +209.1, +190.6, +197.1 ps
     - +101.6, +100.9, +71.6, +110.7 ps (top)
   * - ring stop hop, buffer sequencing to the stop
     - +98.1, +94.9 ps
     - +127.0, +129.5 ps
     - +8.4, +6.4 ps
   * - stop to buffer, SRAM inputs, SRAM reads (estimates)
     - +85.6, +85.6, +188.5 ps
     - +82.1, +72.5, +191.6 ps
     - +17.5, +17.5, +184.6 ps
   * - sequencer, the top's clock-gate enables
     - +64.2, +58.4 ps
     - +73.8, +68.2 ps
     - +14.9, +39.3 ps
   * - drain to ``res_*``
     - +148.5 ps
     - +163.7 ps
     - +56.6 ps
   * - ring inputs, outputs (top alone)
     - +29.9, +64.7 ps
     - +39.3, +83.5 ps
     - +11.1, +55.2 ps
   * - inject, weight, ``res_ready`` inputs; their outputs (top alone)
     - +72.6, +91.1 ps
     - +62.1, +114.8 ps
     - +11.8, +56.6 ps

The tile's multiply-accumulate classes are now the closest at every level,
by design: built for 893 ps, their cells on paths under 30 ps take SLVT,
and repair closes the rest, so they end between +16 and +28 ps. The operand
path of the tile's worst class is now ``input_act[9]`` to ``products[414]``.
Every class across the hierarchy keeps more than 120 ps at SS. The top's
classes are those of the release 1.4 flow at 800 ps, within the spread of a
new layout. The scan enable tree, freed from its case analysis in ``func``,
reads -856 ps at the top and -1,021 ps flat against the 577 ps that the
port's ``func`` budget leaves; it never switches in ``func``, and in
``shift`` it has +6,086.5 ps (12 stages, 1,114.0 ps of cells, 107.9 ps of
wire).

Before and after
----------------

Release 1.4 is the recorded run of ``6de4e7e`` (its tile is release 1.3's,
recorded at ``7c84d34``), release 1.5 the recorded run of ``62c3121``. Power
and IR drop rest on the SRAMs' estimated 4 mW each and are estimates. Energy
per block is the workload power times one block of 2,048 cycles.

.. list-table:: tile
   :header-rows: 1

   * - figure
     - 1.4 (893 ps)
     - 1.5 (800 ps)
   * - setup func SS, TT, FF
     - +25.6, -, +260.3 ps
     - +16.4, +142.4, +197.0 ps
   * - hold func SS, TT, FF
     - +42.5, -, +13.8 ps
     - +42.8, +26.6, +14.0 ps
   * - setup shift SS, TT, FF
     - not recorded
     - +7,107.6, +7,212.4, +7,267.0 ps
   * - power under the workload (TT), of it leakage
     - 8.162 mW, 0.006 mW
     - 9.340 mW, 0.014 mW
   * - energy per block (2,048 cycles)
     - 14.93 nJ
     - 15.30 nJ
   * - cells by Vt, LVT, RVT, SLVT
     - 5,677, 8,310, 0
     - 4,974, 7,870, 1,302 (9.2 %)
   * - cell area, utilization
     - 2,294.7 um2, 57.2 %
     - 2,305.8 um2, 57.5 %
   * - synthesized, placed cells
     - 12,204, 13,987
     - 12,204, 14,146
   * - added by layout, of them for hold
     - 1,798, 336
     - 1,936, 377
   * - clock latency, skew inside the tile, port skew (SS)
     - 196.6, 7.2, 3.4 ps
     - 191.7, 9.7, 5.5 ps
   * - static IR drop, worst rail
     - 0.21 %
     - 0.27 %
   * - wire length
     - 72,091 um
     - 71,225 um

.. list-table:: top
   :header-rows: 1

   * - figure
     - 1.4 (893 ps)
     - 1.5 (800 ps)
   * - setup func SS, TT, FF
     - +104.3, +213.5, +252.3 ps
     - +39.8, +123.4, +163.8 ps
   * - hold func SS, TT, FF
     - +22.9, +10.3, +4.6 ps
     - +26.7, +12.8, +6.1 ps
   * - setup shift SS, TT, FF
     - +158.1, +401.5, +536.7 ps
     - +67.8, +304.5, +437.1 ps
   * - hold shift SS, TT, FF
     - as func
     - as func
   * - flat timing, worst setup at SS, worst hold at FF (nine groups)
     - +188.5 ps (drain address), +20.3 ps (drain data)
     - +127.7 ps (drain address), +19.8 ps (drain data)
   * - total power with tiles and SRAMs, the top's own (TT, workload)
     - 120.367, 23.071 mW
     - 132.683, 25.966 mW
   * - energy per block, the top's own
     - 42.19 nJ
     - 42.54 nJ
   * - cells by Vt, LVT, RVT, SLVT
     - SLVT 0, split not recorded
     - 1,270, 15,490, 0
   * - cell area, utilization with the macros
     - 3,094.2 um2, 69.1 %
     - 3,132.5 um2, 69.2 %
   * - synthesized, placed cells
     - 11,252, 16,444
     - 11,258, 16,760
   * - added by layout, of them for hold
     - 5,147
     - 5,484, 1,232
   * - spare cells (with ties)
     - 119 (133)
     - 135 (149)
   * - clock latency, skew, port skew (SS)
     - 353.2, 31.4, 20.7 ps
     - 336.5, 29.9, 11.8 ps
   * - flat skew at SS, FF
     - 46.6, 34.5 ps
     - 46.3, 35.2 ps
   * - static IR drop, worst rail
     - 1.32 %
     - 1.51 %
   * - wire length, vias
     - 359,647 um, 195,237
     - 364,709 um, 200,985

The flat groups of release 1.5 (SS setup, FF hold): stall +225.6, +100.7 ps;
first +197.1, +110.6 ps; last +225.6, +99.0 ps; weight +209.1, +100.5 ps;
activation +190.6, +70.5 ps; reset +203.4, +137.6 ps; drain read +254.7,
+127.4 ps; drain address +127.7, +110.8 ps; drain data +249.0, +19.8 ps. The
top's shift-mode setup is its register-ring crossing, bounded by
``set_max_delay`` at one ``clk`` period, which now is 800 ps.

Crosstalk
---------

Sign-off does not analyse crosstalk. ``make crosstalk`` times each routed
level in the layout tool without and with coupling to switching neighbours
(its coupling factor 1 and 2, every other factor neutral), on the
extraction's couplings by net pair. It is an estimate by the layout tool's
own model, not compared with any other analysis.

.. list-table::
   :header-rows: 1

   * - level, corner
     - setup without, with coupling
     - hold without, with coupling
     - paths that meet without and miss with it
   * - tile, SS
     - +4.9, -105.9 ps
     - +43.1, +2.6 ps
     - 303 setup: products 92, drain data registers 74, accumulator high
       halves 63, shadow bank 58, low halves 11, ``drain_data`` ports 5
   * - tile, FF
     - +195.4, +167.7 ps
     - +14.7, -0.3 ps
     - 1 hold (``drain_data`` scan input)
   * - top, SS
     - +38.0, -89.2 ps
     - +28.0, +3.5 ps
     - 322 setup, 83 of them at ``u_feeder.hold_act_q`` and most others at
       SRAM write-data pins
   * - top, FF
     - +165.1, +147.1 ps
     - +6.7, -30.8 ps
     - 601 hold, nearly all at SRAM ``wd_in`` pins

Of the wire capacitance, 71.8 % is coupled in the tile and 58.1 % at the top.
The largest changes of one end's slack are -173.9 ps in the tile (a shadow
register's scan input) and -301.0 ps at the top (``u_feeder.hold_wgt_q[104]``).
The figures without coupling are the layout tool's reading of the router's
extraction, a little below sign-off's. At output ports 12 to 20 ps of each
change is the model's charge for slow edges, not coupling. The reports are in
``runs/release_1.5/crosstalk/``. The misses stand as an open item: no limit
asks for crosstalk, and the layout tool's cures against it stay off.

1.12 GHz
--------

``make timing-893`` times the release 1.5 layouts with ``clk`` at 893 ps
(``constraints/<level>/func_893.sdc``), each level in a sign-off slack run of
its own with its own folder:

.. list-table::
   :header-rows: 1

   * - level
     - setup func SS, TT, FF
     - hold func SS, FF
     - verdict of the slack check
   * - tile
     - +109.4, +235.4, +290.0 ps
     - +42.8, +14.0 ps
     - PASS, 30 of 30
   * - top
     - +132.8 ps in ``clk`` at SS (+67.8 ps on the register-ring crossing,
       whose ``set_max_delay`` stays at 800 ps), +216.4, +256.8 ps
     - +26.7, +6.1 ps
     - PASS, 42 of 42

So the release 1.5 layout also stands as a 1.12 GHz part.

Hand-off
--------

``make signoff`` and then ``make handoff`` ran on a clean checkout of
``93c19b7``, which holds the recorded ``runs/signoff.csv``. Both levels gave
SIGNOFF PASS again (tile 28 and top 32 checks, the record check 17 of 17),
every own check passed, and the routed DEF files of both levels were
byte-equal to the recorded run's. The hand-off was built from that clean
tree: 22 files, each with its size and SHA-256 in
``runs/release_1.5/MANIFEST.tsv``. The abstracts hold release 1.1's outlines
and pin shapes, so they serve the chip as release 1.4's did. The Liberty
views are the 800 ps grade's, and the GDS is a new layout at every mask.

Not checked
-----------

* Sign-off's DRC deck ran on a sample of each die's windows, as in every
  release.
* Crosstalk has only the layout tool's estimate above.
* The SRAM-based figures rest on its typical-only view and its 4 mW, and are
  estimates.
* The top's release 1.4 Vt split was not recorded; its SLVT count was 0.
