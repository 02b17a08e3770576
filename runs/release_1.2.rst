Release 1.2: power and area recovery
====================================

Release 1.2 recovers power and area at both levels on the outlines and pins
of release 1.1, from the measurement in ``runs/power_ac29aa8.rst``, and adds
spare-cell islands for later metal-only changes. Both levels are laid out
from their RTL again. The figures below come from ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of ``d42c760`` (its sign-off
reports, ``make own-checks``, ``make check-routed``, ``make pin-compare``,
``make repair-buffers`` and ``make power-breakdown``, and ``make handoff`` in
the same build). The release 1.1 figures come from the sign-off of a clean
checkout of ``ac29aa8``.

Verdicts
--------

::

    SIGNOFF OPEN age_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN age_top (not signed off): 30 passed; open: levels; not applicable: frozen, antenna, record

Every check of the specification passes at both levels. The tile misses two
goals of this release, its power (8.92 against 8.50 mW) and its cell area
with the spares (2,329.9 against 2,315.0 um2), which stand in
``signoff/pending`` with their causes. The top meets its four goals, and is
open only because its partition, the tile, is open (the ``levels`` check).
The release is therefore not signed off. The project's own checks pass:
flat timing in all nine groups at SS and FF, skew 57.4 ps at SS and 33.1 ps
at FF, Vt mix (no SLVT), the routed floorplan and pin order, scan shift
through all 40 chains, 48 control outputs known after reset, both abstracts
equal to release 1.1's in outline and every signal pin shape, and 5,764 cells
added by layout at the top against the limit of 9,000. The power breakdown
of that run failed on the spare flops, whose tied clock has no toggle rate;
``df1c34f`` leaves them out of the clock-gating table, and the figures below
come from it on the same sign-off folder. A second ``make signoff``, without
``--record``, on a clean checkout of ``bcf6f98`` gave the same verdicts with
the record check passing at both levels (15 and 17 figures within 2 %),
byte-equal routed DEFs of both levels, and every own check passing, the power
breakdown among them. Its exit status is 1 only because neither level gives
SIGNOFF PASS.

Causes and fixes
----------------

*SRAM clock.* The eight SRAMs drew 24.1 mW at their clock pins, which their
view charges on every edge, while their enable was high in 46.6 % of the
cycles. Each ``age_sram`` now clocks its macro through its own clock gate,
open with the enable and in the compute reset. The gate stands beside the
SRAM's clock pin with a ``BUFx4f`` after it, since the gate alone drove the
25 fF pin with a 230 ps edge and 150 ps of delay at SS, and the tree stage
hangs the gate on the register tree so that the SRAM pins arrive within 6 ps
of the band's mean. The SRAMs' Liberty power fell from 25.34 to 12.63 mW.

*Noise cures.* The route log of the release 1.1 flow on its own netlist
showed the layout tool buffering 4,205 nets into or over the tiles for
sharper edges against neighbours' noise, which no limit asks for, and 3,070
cells came from the repair on global routes alone. With these cures off
(``tools/layout_hooks.tcl``) the release 1.1 netlist came out with 16,833
cells after repair on global routes against 25,959, and its standard-cell
area near 3,256 against 4,000 um2. Sign-off's electrical check then found
nine output ports driven straight by logic (port buffer item), so output
ports now get a kept buffer as inputs do.

*Hold at the port inputs.* Right after the tree, before any repair, an input
register was clocked at 370.5 ps at SS against the mean of 317.5 ps that the
budgets count from, so each input needed about 45 ps more data delay at SS
(30 ps at FF). Hold repair at the top may now use the HB delay cells: on the
release 1.1 netlist the hold cells after the tree fell from about 1,600
buffers to 1,231 cells (669 ``HB1xp67``, 489 ``HB4xp67``). The routed DRC of
sign-off passes with them (``drc``, 3 of 3 items), so the stock list's bar
on them is not needed for DRC here. In the tile they cost 620 cells and
45 um2 more by global routing, so the tile keeps buffers.

*Drain data.* The drain's single select register read 1,024 wires from the
tile pins in the middle of the die. One select register per tile row now
stands in the spine beside the row's drain pins (an inclusive region in the
placement stage), and only its 128 outputs run down to the band. The
rebuffering cells on nets from the tiles fell from 1,491 (and 1,359 for slew)
to 313. The flat drain group keeps +364.1 ps of setup at SS and +13.6 ps of
hold at FF (was +34.4 ps).

*Reset inverters.* The top is synthesized from its RTL again, so the reset
tree has no copied inverters: the flat reset group's setup at SS rose from
+179.5 to +238.0 ps.

*Rejected.* Power recovery after routing (``repair_timing -recover_power
100``) took 10 um2 from the top and gave away 95 ps of setup slack, and
nothing from the tile. Placement without its early repairs
(``-keep_resize_below_overflow 0``) cut the top's placed cells but added as
many on global routes. The ungated registers (275 at the top, about
0.29 mW) are counters and flags whose gates would cost as much as they save.

Tile goals
----------

The tile's power is 6.9 mW in its multipliers and accumulators, which are
clocked and change on nearly every edge, and its clock tree draws 1.0 mW,
mostly into the clock pins of those registers. Every attempt measured
either more power or an area outside the window:

.. list-table::
   :header-rows: 1

   * - attempt
     - power
     - area or utilization
   * - release 1.1 layout with spare islands (this release)
     - 8.919 mW (sign-off)
     - 2,329.9 um2, 58.1 %
   * - power-priced synthesis (weight 1)
     - 9.14 mW (sign-off power check)
     - 2,428 um2 at global route
   * - 27-bit accumulators and shadow bank, sign-extended at the drain
     - 8.62 mW (sign-off power check, the bench passes)
     - 53.7 % utilization, outside 58 +- 1 %
   * - power-priced placement, with inputs taken to move at random
     - +1.9 % (estimate at global route)
     - 2,387 um2
   * - clock clusters of 24, 48 and 64 sinks
     - +4 to +6 % (estimate)
     - 2,398 to 2,433 um2
   * - placement density 0.70 and 0.80
     - +5 % (estimate)
     - 2,397 to 2,412 um2
   * - setup slack beyond the target spent on area and power
     - +1.9 % (estimate)
     - 2,371 um2
   * - spare islands inserted at the placement's repair stage
     - 9.22 mW (sign-off)
     - 2,412.5 um2, 60.1 %
   * - hold buffers taken out where routing left 30 ps or more of hold slack
     -
     - 2 of 785 buffers qualify once the shift mode is timed too (139 on func
       alone, whose removal cost 305 new buffers for shift hold)

The estimates come from the same sign-off activity on the layouts of the same
netlist, calibrated at 9.05 against the sign-off figure of 8.92 mW. Layouts
of this tile from different seeds of the same flow spread over 57.7 to 60.0 %
utilization, so any re-implementation lands 1.5 to 5 % above the release 1.1
layout, which sits at the low end. The spares and their ties add 14.8 um2 to that layout.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - cells each
     - spares
     - with ties
     - area
   * - tile
     - 9, on a 3 by 3 grid
     - 14: 1 ``SDFHx1``, 3 inverters, 2 buffers, 2 NAND2, 2 NOR2, AO22,
       OA22, AOI21, OAI21
     - 126
     - 144
     - 14.8 um2
   * - top
     - 7, beside ``u_cw_stop``, ``u_ccw_stop``, ``u_cw_buf``, ``u_ccw_buf``,
       ``u_drain``, ``u_seq`` and ``u_cfg``
     - 17: 1 ``SDFHx1``, 4 inverters, 2 buffers, 2 NAND2, 2 NOR2, AO22,
       OA22, 2 AOI21, 2 OAI21
     - 119
     - 133
     - 13.5 um2

No sign-off check rejected a kind of spare, flops included. Two of the
project's own checks had to learn of spare flops: the routed scan-chain
check counts them apart, and the power breakdown leaves their tied clocks
out. Inserted on the routed design, the islands took 18 (tile) and 14 (top)
new nets and left the router with no violation.

Before and after
----------------

.. list-table:: top
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup SS, FF
     - +105.7, +248.6 ps
     - +96.7, +254.0 ps
   * - hold SS, FF
     - +22.7, +3.7 ps
     - +26.3, +5.1 ps
   * - total power (tiles as their own run, SRAMs 4 mW each added)
     - 140.9 mW
     - 126.7 mW (estimate)
   * - own share (limit of release 1.2: 32.0 mW)
     - 37.6 mW
     - 23.4 mW
   * - of which the SRAMs' Liberty power
     - 25.34 mW
     - 12.63 mW
   * - clock network, registers, logic, layout-added
     - 1.90, 3.29, 0.65, 6.42 mW
     - 1.86, 3.52, 1.25, 4.09 mW
   * - ring stops, shard buffers, feeders, drain, sequencer, register ring
     - 2.35, 27.23, 7.18, 0.26, 0.29, 0.03 mW
     - 2.01, 13.71, 6.86, 0.22, 0.31, 0.03 mW
   * - IR drop, worst rail
     - 1.446 %
     - 1.446 % (estimate)
   * - cell area (limit of release 1.2: 3,500 um2)
     - 3,998.4 um2
     - 3,137.2 um2
   * - synthesized cells, registers
     - 10,997, 5,058
     - 11,237, 5,187
   * - placed cells
     - 26,020
     - 17,071
   * - added by layout (limit of release 1.2: 9,000)
     - 15,260
     - 5,764
   * - spare cells
     - none
     - 119 and 14 ties
   * - wire length
     - 379,945 um
     - 366,260 um
   * - latency, own-register skew, port skew
     - 346.0, 30.7, 17.5 ps
     - 344.2, 32.1, 20.1 ps
   * - flat skew SS, FF
     - 59.0, 34.9 ps
     - 57.4, 33.1 ps

.. list-table:: layout-added cells at the top by cause
   :header-rows: 1

   * - cause
     - 1.1
     - 1.2
   * - rebuffering (placement and setup)
     - 7,208
     - 1,752
   * - slew, load and wire length
     - 3,350
     - 58
   * - hold
     - 2,274
     - 1,739 (785 on port inputs, 886 between registers)
   * - planned weight tree
     - 1,152
     - 1,152
   * - port buffers
     - 521
     - 530
   * - clock tree
     - 510
     - 510
   * - sizing and remapping
     - 245
     - 23

.. list-table:: tile
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup SS, FF
     - +36.8, +273.1 ps
     - +36.8, +272.9 ps
   * - hold SS, FF
     - +25.5, +7.0 ps
     - +26.0, +6.9 ps
   * - power (limit of release 1.2: 8.50 mW)
     - 8.918 mW
     - 8.919 mW
   * - clock network, registers, logic, layout-added
     - 1.03, 3.34, 3.45, 1.10 mW
     - 1.03, 3.34, 3.45, 1.10 mW
   * - cell area (limit of release 1.2: 2,315.0 um2)
     - 2,315.0 um2
     - 2,329.9 um2
   * - routed utilization without fill
     - 57.7 %
     - 58.1 %
   * - synthesized, placed cells
     - 11,899, 13,919
     - 11,899, 14,063
   * - added by layout, spares
     - 2,214, none
     - 2,214, 126 and 18 ties
   * - wire length
     - 68,995 um
     - 69,101 um
   * - IR drop
     - 0.24 %
     - 0.24 %

.. list-table:: flat timing between the top and the tiles, worst slack
   :header-rows: 1

   * - group
     - 1.1 setup SS, hold FF
     - 1.2 setup SS, hold FF
   * - stall
     - +189.5, +105.3 ps
     - +232.0, +116.4 ps
   * - first, last
     - +162.6 / +205.2, +98.7 / +101.8 ps
     - +378.7 / +373.3, +114.8 / +115.0 ps
   * - weight
     - +273.4, +110.9 ps
     - +236.9, +99.3 ps
   * - activation
     - +269.8, +71.6 ps
     - +284.0, +73.6 ps
   * - reset
     - +179.5, +128.9 ps
     - +238.0, +169.8 ps
   * - drain read
     - +291.2, +124.4 ps
     - +365.6, +131.1 ps
   * - drain address
     - +118.2, +100.3 ps
     - +141.1, +118.5 ps
   * - drain data
     - +169.4, +34.4 ps
     - +364.1, +13.6 ps

The hand-off of release 1.2 (``make handoff``) is listed in
``runs/release_1.2/MANIFEST.tsv``.

Not checked
-----------

The sign-off DRC deck covers a sample of each die's windows. Crosstalk is
not analysed by sign-off, and the layout tool's noise cures are off. The
power and IR figures rest on the SRAMs' typical view and their estimated
4 mW each. The power saving of the clock gates is seen only in the power
figures: mutants that leave them open pass every run.
