Release 1.6: the 1.25 GHz grade with coupling counted
=====================================================

Release 1.6 closes the 800 ps grade of release 1.5 with coupling to switching
neighbours counted, at both levels, on release 1.4's function, ports,
outlines and pins. The SDC, clocks, port budgets, uncertainty, derates and
modes are release 1.5's, the RTL and testbench are unchanged, and
``REVISION`` reads 0x14. Sign-off times without coupling. Coupling is counted
by the layout tool's estimate: its timing with coupling factor 2 and every
other factor neutral (``tools/crosstalk.tcl``) on the routed layout and an
extraction with couplings by net pair. No
factor below 2 and no margin is taken off. ``make crosstalk`` is now a check
that fails where a slack with coupling is negative, in ``func`` and
``shift`` mode, setup and hold, at SS and FF, at each level.

The check's first run was on release 1.5's routed layouts, and it failed at
both levels and corners (``runs/release_1.6/before/crosstalk_*.rpt``):

.. code-block:: text

   FAIL crosstalk age_tile ss: setup 4.9 -> -105.9 ps, hold 43.1 -> 2.6 ps, 303 paths miss with coupling
   FAIL crosstalk age_tile ff: setup 195.4 -> 167.7 ps, hold 14.7 -> -0.3 ps, 1 paths miss with coupling
   FAIL crosstalk age_top ss: setup 38.0 -> -89.2 ps, hold 28.0 -> 3.5 ps, 322 paths miss with coupling
   FAIL crosstalk age_top ff: setup 165.1 -> 147.1 ps, hold 6.7 -> -30.8 ps, 601 paths miss with coupling

Misses before any fix
---------------------

``make coupling-table`` groups the ends that miss with coupling by class,
setup at SS and hold at FF, and times the worst path of each class stage by
stage without and with coupling. For each stage's net it gives the total and
coupled capacitance, the routed length and main layer, the driver, and the
two largest aggressors with their layer, the length over which they run
within two tracks of the victim, and whether their switching windows meet.
It also times the clock arrival at every register clock pin without and with
coupling. The tables of release 1.5 are in ``runs/release_1.6/before/``.
They, and the crosstalk excerpts of ``runs/release_1.5/crosstalk/``, were
written again on release 1.5's layouts by the scripts of release 1.6, whose
headers name the estimate in the project's words, with the same figures.

.. list-table:: tile, setup at SS (303 ends)
   :header-rows: 1

   * - class of end
     - ends
     - worst end with / without coupling
     - net that moves most, and cause
   * - accumulator high halves
     - 63
     - -105.9 / +43.8 ps
     - ``accum_low[0]`` QN (``SDFHx1``), 8.90 fF, 54 % coupled, 49.4 um:
       +155.7 ps. The net also carries the scan hop to ``g_out[2]``'s
       ``accum_low[14]`` SI, 44.6 um away. Weak driver on a long wire.
   * - shadow bank
     - 58
     - -100.3 / +50.0 ps
     - the same net
   * - accumulator low halves
     - 11
     - -64.2 / +47.9 ps
     - the same net
   * - drain data outputs
     - 5
     - -58.3 / +91.0 ps
     - ``drain_data[97]`` QN (``SDFHx1``), 7.86 fF, 45.2 um with a scan hop of
       27 um: +133.7 ps. Weak driver on a long wire.
   * - products
     - 92
     - -47.2 / +13.6 ps
     - the operand broadcast, ``INVx4`` on 14.25 fF, 77.9 um, fanout 12:
       +35.2 ps. Long wire.
   * - drain data registers
     - 74
     - -22.1 / +33.7 ps
     - the drain address tree, an ``OA332x2`` on 23.9 um (+18.1 ps) and an
       ``INVx6`` on 49.3 um (+10.1 ps). Long wires.

In the tile the scan hops were the cause. Each ``SDFHx1`` has only ``QN``,
which drives its logic and the next flop's ``SI``. The chains ran as
serpentines over 2.16 um strips, one clock net at a time, so a hop from the
end of one net's run to the start of the next crossed the tile. 85 hops were
over 20 um and 22 over 40 um, 9,219 um in all.

.. list-table:: top, setup at SS (322 ends, 55 classes) and hold at FF (601 ends, 33 classes)
   :header-rows: 1

   * - classes
     - worst end with / without coupling
     - net that moves most, and cause
   * - ``feed_first``, ``feed_act`` and ``feed_stall`` into the far tiles
     - -89.2 / +171.7 ps
     - the feeder broadcast up the spine, ``BUFx3`` on 149.5 um of M6 and
       ``INVx3`` on 93.0 um: +82.8 and +68.8 ps. Long wires.
   * - ``u_feeder.hold_act_q`` (83 ends)
     - -86.5 / +161.5 ps
     - the SRAM read select, ``AO32x1`` on 57.4 um, 71 % coupled: +103.0 ps.
       Weak driver on a long wire.
   * - sequencer, ring stop output data, SRAM enables and clock-gate enables
     - -75.7 / +66.3 ps
     - ``INVx1`` on 47.5 um of M6, 70 % coupled: +107.2 ps. Weak drivers on
       long wires.
   * - SRAM write data and address, hold at FF (about 560 ends)
     - -30.8 / +43.6 ps
     - the write-data bus on M6, ``INVx3`` on 126.9 um, 48 % coupled, beside
       the next bit over 73.1 um with meeting windows: -53.4 ps. Long wires
       run as a bus.

Correction after release: the estimate applies no coupling to clock nets, so
the figures below describe the estimate, not the clocks, and the 6 ps clock
target was not shown by this release.

Coupling moves no register's clock arrival in the estimate: the largest move
at any of the tile's 2,838 and the top's 5,133 register and tile clock pins
is 0.0 ps at SS and FF. The tile's compute clock nets are 56.7 % coupled, the
top's 51.7 %. The 12 ps by which the capture side of the tile's ends moved in
release 1.5's estimate is the flops' setup time, which grows with the slower
data edge (25.7 to 37.8 ps on ``accum_high[14]``), not the clock. The table
therefore called for no fix on the clock.

Fixes
-----

Each fix was judged on a routed layout with the crosstalk check and the
coupling table. The trials, in order:

.. list-table::
   :header-rows: 1

   * - trial
     - tile with coupling, setup SS
     - top with coupling, setup SS / hold FF
     - kept
   * - routed repair timed with coupling on release 1.5, at the flow's area
       price
     - -98.7 ps, nothing changed: "too far from its target for new wires to
       pay", and setup repair found 1 % of period worth 1.4 % of area
     -
     - no
   * - tile scan chains as short paths, nearest neighbour and 2-opt in each
       band, one clock net at a time
     - -38.8 ps, 56 ends (from 303); hops 5,402 um, 12 over 20 um
     -
     - yes
   * - the same, with clock nets of fewer than four flops put in last
     - -47.9 ps, 299 ends; hops 5,833 um
     -
     - no
   * - twice the spacing on every tile net whose pins span over 20 um (663
       nets)
     - -85.9 ps, 445 ends; the spaced nets stayed 51 to 66 % coupled, to the
       layers above and below, and incremental routes overflowed
     -
     - no
   * - routed repair timed with coupling, area priced at 10, larger scan
       flops free
     - -5.6 ps with ``SDFHx1`` kept, +0.01 ps with ``SDFHx2`` to ``x4``
       free (39 cells resized)
     -
     - yes
   * - the same in the flow, then fill
     - +3.3 ps before fill, -11.3 ps after it
     -
     - no
   * - a share of the period kept for fill, 2 % / 1 %
     - +11.9 ps at 58.2 % / +3.6 ps at 58.05 % utilization
     -
     - 1 %
   * - hold repair only where it misses, no margin
     - +4.1 ps at 57.8 % (2,343 um2)
     -
     - yes
   * - top: routed repair with coupling, no spacing rule
     -
     - 4,627 hold cells in its first round, 3,789 of them in front of the
       write-data gates of the SRAMs
     - no
   * - top: twice the spacing on nets spanning over 60 um (2,221 nets)
     -
     - -18.8 ps (23 ends) / -3.1 ps; the global router dropped the rule on
       more than 1,000 nets; 3,964 hold cells
     - no
   * - top: over 60 um and over 100 um, each with 1 % for fill
     -
     - -74.1 ps (238) and -33.9 ps (94)
     - no
   * - top: over 100 um, six rounds, area priced at 10 and 30, a setup pass
       first
     -
     - -75.3 ps and -99.2 ps
     - no
   * - top: setup repair timed with coupling on the global routes
     -
     - -69.7 ps (34 ends, write data); the routed repair reached -4.5 ps in
       ``func``, and the shift-mode hold repair, which sees a 10 ns clock,
       put delay cells on the same write-data paths
     - yes
   * - top: shift mode first, then ``func``
     -
     - -57.9 ps (185)
     - no
   * - top: spacing also on every net into a memory or tile (1,688 nets, no
       rule dropped), then ``func``, ``shift`` and ``func`` again
     -
     - -4.6 ps (1, ``scan_out[37]`` on 230 um of M3) / -0.7 ps (2)
     - yes
   * - top: six rounds; area priced at 20 with six rounds
     -
     - -5.6 ps / -2.6 ps (2 ends, both port paths), hold met
     - area 20, six rounds
   * - top: port buffers sizable in the repair, none taken out
     -
     - -2.5 ps (``cw_in_credit``)
     - yes
   * - both: the routed repair on an exact extraction, as the check reads it
     - +4.9 ps
     - +3.6 ps / +0.5 ps
     - yes

What was kept, each at its cause:

1. Scan hops (tile). ``flow/common/scan.tcl`` runs each band of a chain as a
   short path: the next clock net is the one with a flop nearest to where the
   chain stands, and each net's flops are ordered by nearest neighbour and
   2-opt from there (``scan_order short``). The chain lengths, the bands and
   the by-clock-net order of release 1.3 stay. The top keeps its serpentine,
   because no class there came from a hop; short hops at the top added 600
   hold cells in a trial.
2. Wires (top). ``space_long_nets`` (``flow/common/layout.tcl``) gives twice
   the spacing on every layer to each signal net whose pins span over
   100 um, and to every net into a memory or tile: 1,686 nets. The
   tile's trial of the same rule is rejected above.
3. Repair with coupling counted (both levels, ``tools/layout_hooks.tcl``).
   The estimate is set with its layout parts off, among them the one that
   leaves constrained ports unbuffered, and with the noise cures off, and it
   is ended before any database or view is written. The top first repairs setup on its global
   routes under it, where long nets can still take repeaters. On the routed
   design the ECO stage repairs ``func``, ``shift`` and ``func`` again with
   the router's own rounds, on an exact extraction with couplings, with area
   priced at 10 (tile) and 20 (top), larger scan flops free, 1 % of the
   period kept for fill, and at the top the port buffers sizable. Hold takes
   delay cells only at ends that miss, with no margin on top of the estimate.
4. Clock: no rule was given, since the estimate moves no clock arrival
   (above). It applies no coupling to clock nets, so the target of at most
   6 ps was not shown (correction after release); the clock takes no extra
   tracks.
5. Vt: no SLVT beyond release 1.5's cones was needed. The routed repair may
   swap Vt, and the share is in the table below.
6. RTL: no timing report with coupling called for a change.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``99246a0``
(``runs/signoff.csv``) gave SIGNOFF PASS at both levels with the lock in
force: tile 27 checks, top 31, the goals of release 1.6 among them (tile
power at most 9.62 mW and cell area at most 2,327.5 um2, which is 58.0 % of
the core less its tap cells; top own power at most 26.7 mW and cell area at
most 3,500 um2). Every own check passed on that run: flat timing in all nine
groups at SS and FF, skew 37.5 ps at SS and 20.7 ps at FF, the Vt mix, the
routed floorplan and pin order at both levels, both abstracts equal to
release 1.1's, scan shift through the 4 and 40 chains, 48 control outputs
known after reset, the cells added by layout and the power breakdown. The
crosstalk check passed at both levels and corners at 800 and 893 ps, and the
tile's views equal those of a session that never set the estimate.

.. code-block:: text

   SIGNOFF PASS age_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS age_top: 31 passed; not applicable: frozen, antenna, record
   PASS crosstalk age_tile ss: setup 26.5 -> 4.9 ps, hold 38.8 -> 26.2 ps, 0 paths miss with coupling
   PASS crosstalk age_tile ff: setup 205.4 -> 186.2 ps, hold 14.2 -> 8.0 ps, 0 paths miss with coupling
   PASS crosstalk age_top ss: setup 42.6 -> 3.6 ps, hold 27.7 -> 15.9 ps, 0 paths miss with coupling
   PASS crosstalk age_top ff: setup 158.4 -> 144.8 ps, hold 5.3 -> 0.5 ps, 0 paths miss with coupling

The figures without coupling in the crosstalk lines are the layout tool's
reading of the flow's extraction, and sign-off's own reading is in the table
below. In ``shift`` mode with coupling the tile has +7,075.2 ps of setup at
SS and +1.9 ps of hold at FF, the top +67.0 ps (the register-ring crossing
bounded at one ``clk`` period) and +0.5 ps.

The repairs with coupling changed little in cells. At the top the setup
repair on global routes inserted 700 buffers and resized 2,759 cells (840 of
them to another Vt), and the routed repair added 1,858 cells, nearly all
delay cells for hold, and resized 93. In the tile the routed repair resized
226 cells and added 3.

Before and after
----------------

Release 1.5 is the recorded run of ``62c3121`` and its crosstalk check's
first run (``runs/release_1.6/before/``), release 1.6 the recorded run of
``99246a0`` and the crosstalk check in it. Power and IR drop rest on the
SRAMs' estimated 4 mW each and are estimates. Energy per block is the
workload power times one block of 2,048 cycles at 800 ps.

.. list-table:: timing, sign-off without coupling and the estimate with it (ps)
   :header-rows: 1

   * - level, mode, check
     - 1.5 sign-off SS, TT, FF
     - 1.6 sign-off SS, TT, FF
     - 1.5 with coupling SS, FF
     - 1.6 with coupling SS, FF
   * - tile func setup
     - +16.4, +142.4, +197.0
     - +44.6, +150.4, +205.5
     - -105.9, +167.7
     - +4.9, +186.2
   * - tile func hold
     - +42.8, +26.6, +14.0
     - +38.5, +22.1, +13.7
     - +2.6, -0.3
     - +26.2, +8.0
   * - tile shift setup
     - +7,107.6, +7,212.4, +7,267.0
     - +7,114.6, +7,220.4, +7,275.5
     - +7,019.5, +7,238.7
     - +7,075.2, +7,254.0
   * - tile shift hold
     - as func
     - as func
     - +3.8, -0.8
     - +8.9, +1.9
   * - top func setup
     - +39.8, +123.4, +163.8
     - +50.6, +124.9, +161.2
     - -89.2, +147.1
     - +3.6, +144.8
   * - top func hold
     - +26.7, +12.8, +6.1
     - +26.4, +14.1, +4.4
     - +3.5, -30.8
     - +15.9, +0.5
   * - top shift setup
     - +67.8, +304.5, +437.1
     - +147.2, +342.6, +452.1
     - -12.6, +388.9
     - +67.0, +398.1
   * - top shift hold
     - as func
     - as func
     - +0.4, -30.8
     - +13.8, +0.5

.. list-table:: tile
   :header-rows: 1

   * - figure
     - 1.5
     - 1.6
   * - wire capacitance coupled (estimate's extraction)
     - 71.8 % of 11,984 fF
     - 70.7 % of 11,056 fF
   * - compute clock nets coupled; largest move of a clock arrival with coupling
     - 56.7 %; 0.0 ps
     - 56.8 %; 0.0 ps
   * - clock latency, skew inside the tile, port skew (SS, sign-off)
     - 191.7, 9.7, 5.5 ps
     - 211.6, 9.1, 4.9 ps
   * - power under the workload (TT), of it leakage
     - 9.340 mW, 0.014 mW
     - 9.461 mW, 0.018 mW
   * - energy per block
     - 15.30 nJ
     - 15.50 nJ
   * - cells by Vt, LVT, RVT, SLVT
     - 4,974, 7,870, 1,302 (9.2 %)
     - 4,782, 7,612, 1,773 (12.5 %)
   * - cell area, routed utilization without fill
     - 2,305.8 um2, 57.5 %
     - 2,320.4 um2, 57.8 %
   * - synthesized, placed cells
     - 12,204, 14,146
     - 12,204, 14,167
   * - added by layout; of them for hold; added by the repair with coupling
     - 1,936; 377; -
     - 1,978; 422; 3 added, 226 resized
   * - scan hops, total and over 20 um
     - 9,219 um, 85
     - 5,402 um, 12
   * - static IR drop, worst rail
     - 0.27 %
     - 0.28 %
   * - wire length, vias
     - 71,225 um, 133,563
     - 67,524 um, 133,144
   * - tracks taken by a clock rule
     - none
     - none

.. list-table:: top
   :header-rows: 1

   * - figure
     - 1.5
     - 1.6
   * - wire capacitance coupled (estimate's extraction)
     - 58.1 % of 61,058 fF
     - 56.0 % of 62,997 fF
   * - compute clock nets coupled; largest move of a clock arrival with coupling
     - 51.7 %; 0.0 ps
     - 54.4 %; 0.0 ps
   * - clock latency, skew, port skew (SS, sign-off)
     - 336.5, 29.9, 11.8 ps
     - 355.2, 26.7, 15.3 ps
   * - flat skew at SS, FF
     - 46.3, 35.2 ps
     - 37.5, 20.7 ps
   * - flat timing, worst setup at SS, worst hold at FF (nine groups)
     - +127.7 ps (drain address), +19.8 ps (drain data)
     - +197.2 ps (drain address), +24.4 ps (drain data)
   * - total power with tiles and SRAMs, the top's own (TT, workload)
     - 132.683, 25.966 mW
     - 133.804, 26.116 mW
   * - energy per block, the top's own
     - 42.54 nJ
     - 42.79 nJ
   * - cells by Vt, LVT, RVT, SLVT
     - 1,270, 15,490, 0
     - 2,984, 16,516, 0
   * - SLVT over all levels
     - 8.0 %
     - 10.7 % (14,184 of 132,836)
   * - cell area, utilization with the macros
     - 3,132.5 um2, 69.2 %
     - 3,354.3 um2, 69.6 %
   * - synthesized, placed cells
     - 11,258, 16,760
     - 11,258, 19,500
   * - added by layout; of them for hold; added by the repairs with coupling
     - 5,484; 1,232; -
     - 8,260; 3,424; 700 on global routes, 1,858 routed
   * - nets with twice the spacing
     - none
     - 1,686
   * - static IR drop, worst rail
     - 1.51 %
     - 1.53 %
   * - wire length, vias
     - 364,709 um, 200,985
     - 402,668 um, 240,764
   * - tracks taken by a clock rule
     - none
     - none

The top's wire grew by 10 % with the spacing rule and the repeaters of the
repair on global routes, and its cell area by 222 um2, most of it delay cells
for hold into the memories. The tile's SLVT share rose from 9.2 to 12.5 %,
because the routed repair swapped 226 cells, some of them to SLVT.

Flat timing with coupling
-------------------------

The layout tool cannot time the flat design with both levels' couplings:
with the routed netlists of both levels and each level's extraction with
couplings read into one session (``read_spef -keep_capacitive_coupling``,
``-path`` for each tile), it kept 283,350 coupling pairs where the two
extractions hold about 8.6 million, 20 % of the wire capacitance coupled
against 58 to 72 % at each level. So each group's flat slack without coupling
(the own flat timing check on sign-off's extraction) stands beside the
largest change with coupling of the group's paths at each level (``make
flat-coupling``):

.. code-block:: text

   flat slack without coupling (own flat timing) beside the largest coupling change of the group's
   paths at each level (layout tool's estimate); the sum is a bound that takes both changes on one path
   group      check          flat      top     tile      sum
   stall      setup SS      322.1   -126.9    -53.0    142.2
   first      setup SS      314.8   -112.6    -11.4    190.8
   last       setup SS      319.0   -114.1    -10.4    194.5
   weight     setup SS      212.6   -134.6    -41.4     36.6
   activation setup SS      288.8   -192.7    -38.5     57.6
   reset      setup SS      208.4   -120.4    -12.9     75.1
   read       setup SS      292.7   -202.9    -20.8     69.0
   address    setup SS      197.2   -102.4    -46.7     48.1
   drain      setup SS      269.2   -209.2   -107.9    -47.9
   stall      hold FF        98.9    -48.7    -22.2     28.0
   first      hold FF       116.0    -40.9     -6.7     68.4
   last       hold FF       106.9    -50.2     -6.1     50.6
   weight     hold FF        93.3    -54.9    -20.3     18.1
   activation hold FF        74.1    -67.5    -19.4    -12.8
   reset      hold FF       139.1    -60.6    -10.6     67.9
   read       hold FF       113.0    -60.2     -8.5     44.3
   address    hold FF       101.8    -41.4    -41.2     19.2
   drain      hold FF        24.4    -26.9    -26.5    -29.0

   flat coupling: the sum is negative in drain setup SS, activation hold FF, drain hold FF


The sum takes both levels' largest changes on one path, which no single path
need have. Where it is negative, the group is not shown to meet with
coupling across the hierarchy.

Noise
-----

The layout tool has no report of glitch noise on quiet nets: its power
simulation with ``-glitch`` counts switching glitches for power and refuses
``-coupling``, and its noise cures are repairs without a report. Glitch
noise on resets, ``scan_en``, clock-gate enables and SRAM controls is not
analysed.

893 ps
------

``make timing-893`` times the release 1.6 layouts with ``clk`` at 893 ps in
sign-off's slack check, and ``make crosstalk-893`` with coupling, each in
folders of its own. Without coupling: tile setup +137.6 ps and hold +13.7 ps
at FF, top setup +143.6 ps and hold +4.4 ps at FF, PASS at both levels. With
coupling (``runs/release_1.6/after/crosstalk_893_*.rpt``):

.. code-block:: text

   PASS crosstalk age_tile ss: setup 119.5 -> 97.9 ps, hold 38.8 -> 26.2 ps, 0 paths miss with coupling
   PASS crosstalk age_tile ff: setup 298.4 -> 279.2 ps, hold 14.2 -> 8.0 ps, 0 paths miss with coupling
   PASS crosstalk age_top ss: setup 135.6 -> 27.5 ps, hold 27.7 -> 15.9 ps, 0 paths miss with coupling
   PASS crosstalk age_top ff: setup 251.4 -> 237.9 ps, hold 5.3 -> 0.5 ps, 0 paths miss with coupling

At the top the smallest setup with coupling at 893 ps is on the register-ring
crossing, whose bound stays at 800 ps.

Pictures
--------

``make picture`` drew the routed release 1.6 levels from the signed-off
layouts: ``runs/age_top_routed.png`` and ``runs/age_tile_routed.png``.

Hand-off
--------

``make handoff`` on a clean checkout of ``bba5389``, which holds the record
of the signed-off run (``runs/signoff.csv``) and no change to any input of
the layout, read that run's build and collected 22 files with their sizes
and SHA-256 in ``runs/release_1.6/MANIFEST.tsv``, every one from a clean
tree. Its files equal, size and hash, those that ``make handoff`` collected
in the signed-off checkout itself. The timing views are those of the 800 ps
grade without coupling, and every mask is new.

Not checked
-----------

* Coupling is counted only by the layout tool's estimate. Sign-off does not
  analyse it, and noise is not analysed.
* Flat timing with coupling, as above.
* Figures through the SRAMs rest on their typical-only view, and power and
  IR drop on 4 mW for each SRAM: estimates.
