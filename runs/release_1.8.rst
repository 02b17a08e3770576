Release 1.8: designed clock trees and quiet nets
================================================

Release 1.8 keeps the 1.25 GHz grade of release 1.7: ``clk`` at 800 ps,
release 1.4's function (``REVISION`` 0x14, RTL unchanged), release 1.7's SDC
clocks, port budgets, uncertainty, derates and modes, the locked limits and
testbench, outlines, pins, pin order, tile placement and south-edge order.
Both levels were laid out again from their placements. The clock trees of
both levels are designed and built by script (see "Clock structure" in the
plan document), the quiet nets are built as buffered trees, the tile takes a
windows stage after its ECO, and the flat trust rule and the flat skew check
follow the plan's release 1.8 section. Coupling remains the layout tool's
estimate and noise the project's screen, both unchanged in method and
threshold, and neither is sign-off.

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``1aa6715``
rebuilt both levels from RTL and gave **SIGNOFF PASS age_tile** (27 checks)
and **SIGNOFF PASS age_top** (31 checks) with the lock in force. The 893 ps
timing runs passed at both levels. ``make signoff`` ended with an error,
because the project's own checks below report misses. Two earlier whole
runs of this release failed at the top and are listed under "Top". The
hand-off (``make handoff`` on that build) is ``runs/release_1.8/MANIFEST.tsv``;
its tree is marked dirty only by ``runs/signoff.csv``, which ``--record``
rewrote in the checkout. Excerpts of the reports are in
``runs/release_1.8/reports/``.

.. list-table:: sign-off of 1aa6715
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup / hold slack
     - +48.6 / +6.9 ps
     - +24.8 / +7.4 ps
   * - cell area (goal)
     - 2,323.0 um2 (2,327.5)
     - 3,478.7 um2 (3,500)
   * - power (goal)
     - 9.445 mW (9.62)
     - own 26.677 mW (26.7), 134.24 mW with tiles and SRAMs
   * - cells, cells added by layout (goal)
     - 14,208
     - 20,214, 8,969 added (9,000)
   * - routed utilization, SLVT
     - 57.9 %, 11.9 %
     - 0 % (10.1 % over all levels)

Clock structure
---------------

Tile
~~~~

The builder no longer makes the tile's tree. A port buffer beside the
``clk`` pin drives one ``BUFx24`` trunk buffer at the centre of the tile and
eight ``BUFx16f`` taps. Every clock gate is cloned once for each 130
registers or part of them, and again until no clone's registers span more
than 50 um, so the 37 gates become 61. Each clone stands at the centre of
its registers and drives one level of leaf buffers of at most 32 registers.
Every cell of the tree is SLVT. Leaves of 16 registers were tried first and
dropped: 32 took 75 leaf buffers away and 5 ps off the skew. SLVT on the
trunk alone took 17 ps off the latest arrival. Sign-off's equivalence check
passed on the cloned netlist.

.. list-table:: tile clock tree, 1.7 against 1.8 (SS unless named)
   :header-rows: 1

   * - figure
     - 1.7
     - 1.8
     - run
   * - cells from the ``clk`` pin to a register
     - 8 to 9
     - 5 (6 with a balance buffer)
     - tree report
   * - latency, early to late, routed
     - 190.4 to 236.0 ps
     - 134.0 to 167.2 ps
     - ``make clock-tree-tile``
   * - mean arrival at the registers, SS / FF
     - 211.6 / 124.0 ps
     - 148.3 / 97.5 ps
     - tile's sign-off clocks check
   * - skew, sign-off / between register pairs with derates
     - 9.1 ps / 36.8 ps
     - 7.4 ps / 24.5 ps
     - sign-off clocks check; ``make clock-tree-tile``
   * - port skew
     - 4.9 ps
     - 3.6 ps
     - sign-off clocks check
   * - clock buffers, clock gates
     - 207 (36.8 um2), 37 (9.7 um2)
     - 166 (23.3 um2), 61 (18.9 um2)
     - tree report
   * - clock network power (buffers and gates)
     - 1.132 mW
     - 1.160 mW
     - power breakdown of the sign-off run

Top
~~~

A ``BUFx16f`` root 4.3 um below the north ``clk`` pin drives the trunk down
the spine's centre line to a pair of ``BUFx12f`` row drivers for each row of
tile clock pins, each followed by a second ``BUFx12f`` that reaches the
inner tile's pin and, over the inner tile on M6, the outer one. The root's
net and the row nets take 0.16 um, the other trunk nets the minimum width,
all with one free track on each side, on M6 and M7 only. The root also
feeds the band's hub, and the hub one tap, under which the builder makes the
top's leaf trees with low-Vt buffers. Each SRAM's gate hangs on the leaf
tree through a chain that puts its clock pin inside its own window.

.. list-table:: top clock tree, 1.7 against 1.8 (SS, sign-off extraction)
   :header-rows: 1

   * - figure
     - 1.7
     - 1.8
     - run
   * - stages from ``clk`` to a tile clock pin
     - builder's tree, up to 10
     - 3 (root, row driver, row stage)
     - tree report
   * - farthest tile clock pin, late
     - 157.2 ps
     - 125.4 ps (limit 100 ps)
     - ``make clock-skew``
   * - mean arrival, top's registers / tiles' registers, SS
     - 355.0 / 341.2 ps, +13.8 ps
     - 292.7 / 248.6 ps, +44.1 ps (limit 10 ps)
     - ``make clock-skew``
   * - the same at FF
     - 207.3 / 204.6 ps, +2.7 ps
     - 180.6 / 165.6 ps, +14.9 ps
     - ``make clock-skew``
   * - largest insertion delay, late
     - 398.7 ps
     - 333.1 ps (limit 300 ps)
     - ``make clock-skew``
   * - flat skew with the SRAM clock pins
     - 38.1 ps
     - 73.4 ps (limit 100 ps)
     - ``make clock-skew``
   * - top port skew (sign-off)
     - 15.7 ps
     - 12.0 ps
     - top's sign-off clocks check
   * - clock network power (buffers, SRAM buffers, gates)
     - 2.079 mW
     - 2.599 mW
     - power breakdown

The plan's balance of the top's registers to the tiles' could not be held.
The tile's new tree reaches its registers in 139 to 173 ps at SS, so the
tiles' registers clock at a mean of about 227 ps. The builder's tree under
one tap for the top's 5,109 sinks (clock gates and plain registers) is six
levels deep and takes about 190 ps after the tap, so the top's registers
clock about 50 ps after the tiles' at SS even with no stage in the band's
branch. Four different trees were laid out to the tree stage (placement
estimate, derates off):

.. list-table:: top's registers against the tiles', mean arrival at SS / FF
   :header-rows: 1

   * - trial
     - offset (ps)
     - kept
   * - one tap, low-Vt buffers
     - +69.9 / +21.0
     - no
   * - eight or sixteen taps chosen by k-means, fed straight from the hub
     - +70.7 / +29.0, +85.5 / +38.9
     - no: taps up to 175 ps, groups of 1 to 1,459 registers
   * - sixteen taps cut in equal counts, fed by four branch buffers, SLVT
     - +49.1 / +22.9
     - no: the builder balances each tap only within itself, so taps of
       plain registers clocked 100 ps ahead of the gated ones
   * - one tap, SLVT buffers (also with a 40 um cluster diameter)
     - +52.6 / +20.3 (+52.0 / +20.9)
     - yes

Three whole sign-offs of clean checkouts followed, each of which settled one
choice:

.. list-table:: whole sign-off runs of release 1.8
   :header-rows: 1

   * - commit
     - top's tree
     - top's verdict
     - cause and fix
   * - ``25f08ed``
     - SLVT leaf trees, one stage to the tile pins
     - FAIL: own power 26.953 mW over 26.7 mW
     - SLVT clock buffers drew 0.7 mW more internal power (clock tree
       buffers 2.63 mW, 1.86 mW in 1.7); the leaf trees went back to low Vt
   * - ``0061860``
     - low-Vt leaf trees, one stage to the tile pins
     - FAIL: cell area 3,514.1 um2 over 3,500 um2; slew 507 ps on one pad
       over 320 ps
     - the later top took 4,664 hold and clock-coupling pads against 3,816;
       a second stage on each row's branch clocks the tiles about 15 ps
       later (3,478.7 um2, 26.677 mW in a partial run), and the cure stage
       now pads an output port ahead of its port buffer
   * - ``1aa6715``
     - low-Vt leaf trees, two stages to the tile pins
     - PASS (31 checks); own checks listed below
     - the release

The offset target (10 ps) is therefore missed after three different
attempts. The cause is the depth of the builder's leaf tree under the top's
clock gates, which the plan's budget gave 105 ps. A designed top leaf level
(gates cloned among their registers, as in the tile) is the fix that remains.

SRAM clocks
~~~~~~~~~~~

The first routed tops aimed each SRAM's clock 8 ps ahead of the band's mean.
Write data from the ring stops then needed hold pads at FF, and the pads'
long nets, driven by ``BUFx2``, took up to 112 ps of coupling at SS: the
crosstalk check found 26 ends under zero, 18 of them SRAM write data or SRAM
clock-gate enables (worst -26.4 ps). Aimed 10 ps behind the mean, no SRAM end
missed with coupling.

``make sram-windows`` puts every SRAM clock pin inside its window at SS and
FF in both modes on the routed top. The nearest edge is 66.3 ps away at SS
(``u_ccw_buf.u_h1_hi``, its clock gate's enable setup) and 40.2 ps at FF
(``u_cw_buf.u_h1_hi``, input hold). No window was empty, so no data path
took a pad for it. With the clock nets' coupling the SRAM write data still
misses hold at FF by up to 5.2 ps (see below).

Quiet nets
----------

``flow/common/quiet_nets.tcl`` rebuilds, after the clock tree and before the
repairs, the ``scan_en`` trees, both resets from their pins to the
synchronizers' asynchronous inputs and after the synchronizers, and every
clock-gate enable (the clones' included). The buffers that placement left in
these trees are taken out, loads are grouped by location (24 a group in the
tile, 32 at the top), and a spanning tree joins the groups with a repeater
every 22 um (0.5 kohm of M4 at 0.0203 kohm/um, less a tenth). Holding
drivers are ``BUFx4f`` in the tile and ``BUFx8`` or ``BUFx6f`` at the top,
where the quiet nets run beside the weight trees. Every quiet net takes the
clock rule's spacing. At the top the trees are kept from later repairs,
since setup repair had put ``BUFx2`` cells into the reset tree. In the tile
they stay open, because keeping them moved the tile's views enough to add
about 700 hold cells at the top. The stage stops if any quiet net is held by
a weaker cell or runs past 1.1 times the repeater distance, and it failed as
it should on two bad inputs. The release 1.7 noise cures of the top's cure
stage give way to these trees.

.. list-table:: victims over 25 % of VDD, release 1.7 against 1.8 (``make noise``)
   :header-rows: 1

   * - group
     - top SS
     - top FF
     - tile SS
     - tile FF
   * - resets into their synchronizers
     - 2 -> 0
     - 2 -> 0
     - -
     - -
   * - synchronized resets
     - 5 -> 0
     - 6 -> 0
     - 0 -> 0
     - 0 -> 0
   * - ``scan_en``
     - 4 -> 0
     - 5 -> 1 (33.3 %)
     - 1 -> 0
     - 1 -> 0
   * - clock-gate enables
     - 6 -> 0
     - 6 -> 0
     - 5 -> 3 (34.4 %)
     - 5 -> 3 (34.3 %)
   * - clock nets
     - 1 -> 3 (37.8 %)
     - 4 -> 2 (39.2 %)
     - 0 -> 0
     - 0 -> 0
   * - all
     - 18 -> 3
     - 23 -> 3
     - 6 -> 3
     - 6 -> 3

The tile's three are clone enable nets held by ``BUFx4f`` through 1.3 to
1.6 kohm of wire (the repeater rule counts M4; these run on M2 and M3),
coupled about 50 % to the feed wires. The top's are the clock outputs of
two ``ICGx1`` gates (``u_drain.g_row[0]``, ``u_ccw_stop.g_slot[1]``), a
``BUFx4f`` leaf net of the builder's tree and one ``scan_en`` branch at FF.
The quiet trees cost 0.004 mW and 181 cells in the tile and 0.008 mW and
370 cells at the top.

Timing with the clock's coupling
--------------------------------

.. list-table:: windowed clock move, sinks over 6 ps, setup and hold with the clock's coupling (``make clock-coupling``)
   :header-rows: 1

   * - level, corner, mode
     - 1.7
     - 1.8
   * - tile SS func
     - 4.1 ps, 0, +2.1 / +22.8 ps
     - 2.8 ps, 0, +12.4 / +14.6 ps
   * - tile SS shift
     - 4.9 ps, 0, +7,071.2 / +4.3 ps
     - 3.2 ps, 0, +7,080.2 / +7.5 ps
   * - tile FF func
     - 1.7 ps, 0, +184.9 / +6.5 ps
     - 1.8 ps, 0, +179.7 / +0.9 ps
   * - tile FF shift
     - 2.2 ps, 0, +7,251.9 / **-0.3** ps
     - 2.1 ps, 0, +7,251.8 / **-0.8** ps (``drain_data[97]``)
   * - top SS func
     - 14.2 ps, 5,128, **-14.8** / +12.1 ps
     - 11.0 ps, 2,822, **-51.7** / +0.9 ps
   * - top SS shift
     - 11.5 ps, 1,791, +46.4 / +12.9 ps
     - 10.5 ps, 1,728, +23.0 / +5.2 ps
   * - top FF func
     - 3.9 ps, 0, +160 / **-1.9** ps
     - 5.0 ps, 0, +124.8 / **-5.2** ps
   * - top FF shift
     - 3.9 ps, 0, - / **-1.9** ps
     - 5.0 ps, 0, +362.3 / **-5.2** ps

The tile meets the 6 ps move everywhere. The top's move falls from 14.2 to
11.0 ps, still over 6 ps after the trees above. Its worst setup with the
clock's coupling (-51.7 ps) is the crosstalk check's worst end plus 9 ps
of clock: -42.7 ps with the data estimate alone, 13 ends.

The top's worst setup ends with coupling are the synchronized reset's paths
to the gated ring outputs (``cw_in_credit``, ``cw_out_valid``,
``ccw_out_valid``, ``ccw_in_credit``): the synchronizer's ``QN`` drives the
reset tree's holding buffer, a repeater and a group buffer before the gating
gate, about 87 ps of tree, and coupling adds about 40 ps along it. A repair
with twice the area and rounds (``-area_per_period 40 -rounds 10``) cut the
top's coupled misses from 26 to 2 but left this path at -46.8 ps and added
626 cells, and was not kept.

Flat layout
-----------

The trust rule of the plan passes: the control without the top's fill over
the tiles holds 8,569,171 pairs and 96,698.5 fF of coupled capacitance,
+1.73 % and +0.60 % over the levels' sums, and the reference path of
``u_tile0`` (at least 300 ps) is within 0.1 ps of the tile alone under the
top's M6 and M7 straps (``make flat-coupled``, its failing cases in ``make
flat-coupled-selftest``). Every report line now gives the verdict of its
exit status.

The ten groups with the estimate and the clock's coupling: every group is
met in ``func`` at SS and FF and in ``shift`` at SS. At FF in ``shift`` the
``scan_en`` hop into the tiles reads hold -0.0 ps, so the check fails on
that group. Worst setup at SS: drain +34.9 ps (+7.9 in 1.7), activation
+46.4 ps, reset +65.7 ps; worst hold: drain +9.6 ps at FF.

The tiles' register ends read -26.8 ps setup at SS with the data estimate
(-31.2 ps with the clock's coupling) at ``u_tile0`` ``shadow[190]``, against
-57.7 ps in 1.7, and hold +1.9 ps at FF (-0.0 ps with the clock's coupling)
at ``u_tile2`` ``input_wgt[71]`` ``SI``. The top's own ends read -11.4 ps
setup at SS (SRAM write data) and -6.2 ps hold.

Tile ends and the delivered windows
-----------------------------------

``make flat-windows`` compares every flat arrival at every tile input, at
SS and FF, in both modes, plain and with the estimate, with the window that
the tile's own constraints assume (the tile alone timed under its budgets,
both counted from the mean clock arrival at the tile's registers). It fails
on any arrival outside, and on each of its bad inputs
(``make flat-windows-selftest``).

.. list-table:: flat arrivals outside the tile's window, 1aa6715 (late side, ps past the budget's maximum)
   :header-rows: 1

   * - port
     - plain, SS func
     - with the estimate, SS func
   * - ``feed_wgt``
     - 7.5 (2 of 1,024)
     - 107.5 (389)
   * - ``feed_act``
     - inside
     - 131.7 (60 of 128)
   * - ``rst_n``
     - 102.1 (5 of 8)
     - 151.9 (6)
   * - ``feed_first``, ``feed_last``, ``drain_read``
     - inside
     - 57.8, 19.7, 17.2
   * - ``scan_in``
     - 163.4 (32 of 32)
     - 225.0

The check fails, 727 of 9,984 arrivals outside. At FF every port but
``scan_in`` stays inside, and every minimum lies inside its window. The
``scan_in`` overrun is a budget mismatch, not a layout fault: the first tile
of each chain takes the top's own ``scan_in`` port, budgeted at the same
2.5 ns in ``shift`` (223 ps in ``func``), plus the top's wire. ``rst_n`` comes
through the top's synchronized reset tree, whose repeaters make it later
than the tile's budget. The others move late with coupling on the top's
weight and activation trees.

``make delivered-windows`` writes the windows that the top delivers, only
ever wider than the budget, into ``flow/age_tile/delivered_windows.tsv``,
which only the tile's windows stage reads. The stage times the tile with the
coupling estimate and those windows, cures the ends that miss, and times it
again with the budgets alone. Generated from the first top of this release,
the windows found no end below zero, so nothing was cured and the tile's
layout is the one that the first top was built on. The stage refuses a
window narrower than its budget and a file without a window for every port
(``make windows-tile-selftest``).

The tile-internal flat ends of release 1.7 do not come from the ports.
Cutting every arrival into the tiles moved ``u_tile4`` ``shadow[734]`` only
from -49.1 to -43.2 ps, and the tile alone with ``u_tile4``'s exact flat
windows read +18.6 ps. The estimate's term for inputs that switch together
depends on the instance's name: two identical copies of the tile with the
same inputs, clock and parasitics, named ``u_tile0`` and ``u_tile4``, differ
at 254 setup and 200 hold ends by up to 40.7 and 44.1 ps, and by nothing
with the term off (``make joint-names``). The flat reading of the tile's
ends with that term stays listed, with this cause.

Top against the tile's views
----------------------------

The top was laid out with the final scripts twice: on the first tile of this
release (the new tree without the quiet-net trees) and on the final tile.
Both rebuild from the tree stage, since the tile's views are inputs of
every top stage.

.. list-table:: the top's clock-coupled figures against the tile's views
   :header-rows: 1

   * - run
     - first tile
     - final tile
   * - SS func: move, sinks over 6 ps, setup
     - 10.1 ps, 2,651, -45.9 ps
     - 11.0 ps, 2,822, -51.7 ps
   * - SS shift: move, setup
     - 8.9 ps, -46.1 ps
     - 10.5 ps, +23.0 ps
   * - FF func and shift: hold
     - -5.1 ps
     - -5.2 ps
   * - top cells after the cure stage, cure pads
     - 20,421, 735
     - 20,214, 777

The misses stay of one kind and size: the synchronized reset's paths to the
gated ring outputs at SS and SRAM write data at FF. The difference is taken
up by the top's tree stage and repairs, and by the cure stage's hold pads,
which rose by 42. Unlike release 1.7, where a tile respin moved the top's
clock-coupled setup misses from 12 to 277 ends, the count of ends under
zero did not grow by an order.

Cells, area and power
---------------------

.. list-table:: cost by level, release 1.7 against 1.8 (sign-off)
   :header-rows: 1

   * - figure
     - tile 1.7
     - tile 1.8
     - top 1.7
     - top 1.8
   * - cell area (goal)
     - 2,320.4 (2,327.5)
     - 2,323.0
     - 3,398.7 (3,500)
     - 3,478.7
   * - power (goal)
     - 9.461 (9.62)
     - 9.445
     - 26.143 (26.7)
     - 26.677
   * - clock network power
     - 1.132
     - 1.160
     - 2.079
     - 2.599
   * - clock tree cells
     - 207 buffers, 37 gates
     - 166 buffers, 61 gates
     - 579 buffers, 45 gates
     - 520 buffers, 45 gates
   * - quiet-net trees
     - -
     - 181 cells, 0.004 mW
     - -
     - 370 cells, 0.008 mW
   * - hold and cure pads
     - 422
     - 378
     - 3,861
     - 4,405
   * - cells added by layout (goal)
     - -
     - -
     - 8,714 (9,000)
     - 8,969

The tile's tree is smaller and draws about the same power. At the top the
trunk's strong buffers and wide wires and the pads that the later top needs
cost 0.52 mW and 80 um2, most of the room left under both goals.

Release 1.7 against 1.8
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - 1.7 (c8a41a0)
     - 1.8 (1aa6715)
   * - sign-off
     - PASS, PASS
     - PASS, PASS
   * - crosstalk at 800 ps, tile
     - setup +4.9 ps SS, hold +8.0 ps FF
     - setup +15.5 ps SS, hold +2.3 ps FF, met
   * - crosstalk at 800 ps, top
     - setup +4.6 ps SS, hold +1.5 ps FF
     - setup **-42.7** ps SS (13 ends), hold **-1.5** ps FF (6 SRAM write-data ends)
   * - crosstalk at 893 ps
     - met
     - tile met; top setup +20.2 ps, hold **-1.5** ps FF
   * - clock move, tile / top
     - 4.9 / 14.2 ps
     - 3.2 / 11.0 ps
   * - ten flat groups
     - all met
     - met but ``scan_en`` hold at FF in ``shift`` (-0.0 ps)
   * - tile ends flat, setup SS / hold FF
     - -57.7 / -2.5 ps
     - -31.2 / -0.0 ps
   * - noise victims, top SS / FF, tile
     - 18 / 23, 6 / 6
     - 3 / 3, 3 / 3
   * - flat trust
     - missed as written
     - met under the plan's rule
   * - cells, area, power, SLVT
     - see the cost table
     - see the cost table

Not run or not met
------------------

* The top's register mean stays 44.1 ps after the tiles' at SS and 14.9 ps
  at FF, the farthest tile pin is 125.4 ps from ``clk``, and the latest top
  register 333.1 ps, after the trees above: the builder's leaf tree under
  the top's clock gates is about 190 ps deep. Cloning the top's gates among
  their registers, as in the tile, is the next step.
* The 6 ps clock move at the top (11.0 ps), setup and hold with the clock's
  coupling at the top (-51.7 ps SS, -5.2 ps FF) and in the tile (-0.8 ps FF
  ``shift``).
* The top's crosstalk check at 800 and 893 ps (setup -42.7 ps at SS on the
  synchronized reset's gated outputs and SRAM write data; hold -1.5 ps at FF
  on SRAM write data).
* Noise: 3 victims at each level and corner.
* The flat windows check, the ``scan_en`` flat hold at FF in ``shift``
  (-0.0 ps) and the tile ends in the flat layout; the estimate's term for
  inputs that switch together depends on instance names.
* Not run in the recorded run: the Vt mix, scan shift, x-check and FF skew
  runs, which the skew check's misses stopped; they were run by hand on the
  same build (Vt mix passed, x-check passed, FF skew offset +14.9 ps). The
  scan shift simulation then stopped on the clones' clock gate sizes, which
  had no simulation model; with models added (``c9f32a5``) it passed on
  the same netlists, 40 chains. ``make signoff`` now keeps going after a
  failing own check.
* The routed pictures (``runs/age_top_routed.png``, ``runs/age_tile_routed.png``,
  ``make picture``) show the layouts of ``1aa6715``; the trunks are not drawn
  in a colour of their own.
* The top's clock tree report fails on the tile pin and balance limits
  (``make clock-tree-top``); the tile's passes.
