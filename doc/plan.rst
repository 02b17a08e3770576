Anglesite-AGE implementation plan
=================================

Anglesite-AGE is the ring all-gather and INT8 matrix engine of one NPU core,
built on ASAP7 for 1.12 GHz (893 ps). Eight copies of the core sit on a
bidirectional ring. Each core injects its own 256-feature activation shard,
receives the seven others, forwards each one on, and multiplies all eight by
its weight slice into a 16 by 16 block of INT32 sums. What is seen at the
ports and registers is specified in "Anglesite-AGE interface". This plan
specifies how the design is built and derives its sizes and margins.

Hierarchy
---------

The design has two levels. The tile ``age_tile`` is logic only. It is
hardened once and placed eight times in the top ``age_top``, which also holds
the ring stops, the shard buffers with their eight SRAMs, the feeders, the
drain, the sequencer and the register ring.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - cell limit
   * - tile
     - ``age_tile``
     - ``u_tile0`` to ``u_tile7``
     - 26,000 each
     - 52,000
   * - top
     - ``age_top``
     - one
     - 12,000 of its own, 220,000 with the tiles
     - 24,000 of its own

The cell limits are the specification's. The top is synthesized with the tile
as a black box, so its own count excludes the tiles. The planned counts are
estimates pending the first synthesis.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_cw_stop``, ``u_ccw_stop``
     - ``age_ring_stop``
     - in-link pin register and eight slots, forwarding, out register,
       out-link credit counter
   * - ``u_cw_buf``, ``u_ccw_buf``
     - ``age_shard_buf``
     - halves A and B of one direction, with write and read ownership
   * - ``u_h0_lo``, ``u_h0_hi``, ``u_h1_lo``, ``u_h1_hi`` in each buffer
     - ``age_sram``
     - ``fakeram_256x64`` holding bits 63:0 (``lo``) or 127:64 (``hi``)
       of half A (``h0``) or half B (``h1``)
   * - ``u_inj_skid``
     - ``age_skid``
     - inject pin register and skid buffer, three entries in all
   * - ``u_feeder``
     - ``age_feeder``
     - weight skid buffer ``u_wgt_skid``, SRAM read and hold stages,
       broadcast registers and the stall register ``stall_q``
   * - ``u_drain``
     - ``age_drain``
     - tile reads, tile select, result queue and result register
   * - ``u_seq``
     - ``age_seq``
     - round, train and feature counters, half ownership, block start and
       end
   * - ``u_cfg``
     - ``age_cfg_ring``
     - register-ring node, registers, holding bank, start handshake into
       ``clk``
   * - ``u_rst_sync``, ``u_cfg_rst_sync``
     - ``age_reset_sync``
     - release of ``rst_n`` into ``clk`` and of ``cfg_rst_n`` into
       ``cfg_clk``
   * - ``u_tile0`` to ``u_tile7``
     - ``age_tile``
     - 2 by 16 signed INT8 outer product into INT32 accumulators and shadow
       bank

SRAMs, clock gates and synchronizers are used only through their wrappers:
``age_sram`` (``fakeram_256x64``), ``age_clock_gate``
(``ICGx1_ASAP7_75t_L``) and ``age_sync`` (two flops).

Data flow
---------

A flit on ``cw_in_data`` enters the pin register of ``u_cw_stop`` and waits
in one of eight slots. In one cycle it is written into the clockwise half of
its round and, if it must travel on, loaded into the out register. The freed
slot returns a credit on ``cw_in_credit`` in the next cycle. The
counterclockwise side works the same way. The local shard enters at
``inj_data`` through ``u_inj_skid`` and, in the core's own round, goes to both
out registers and into the counterclockwise half in the same cycle.
``u_seq`` hands a half to the array when its 256th flit is written and takes
it back when the array has read its 256th feature.

``u_feeder`` reads one feature of the current half per cycle (both SRAMs of
the half at one address) and pairs it with a weight row from ``u_wgt_skid``.
Its hold stage keeps both across a stall. Its broadcast registers drive
``feed_act``, ``feed_wgt``, ``feed_first`` and ``feed_last`` of every tile
with only repeaters after them, and ``stall_q`` drives every ``feed_stall``.
Tile ``i`` takes bits ``[16i+15:16i]`` of the activation word. After the last
row of a block each tile copies its sums into its shadow bank, and
``u_drain`` reads them out through the tile select into the result port.

``u_cfg`` is the core's node on the register ring. An accepted start copies
the configuration into a holding bank and passes it to ``u_seq`` through a
synchronized request and acknowledge.

Sizing parameter
~~~~~~~~~~~~~~~~

``ACC_BANKS`` in ``rtl/age_config.vh`` sets the accumulator banks per MAC.
With 2, the shadow bank holds a finished block while the next one
accumulates, and a block takes 2,048 cycles. With 1 the array stops for about
64 drain cycles per block. The value is fixed after the first synthesis of
both levels as the one whose total (eight tiles and the top) comes nearest
220,000 cells. Note that the specification's throughput goal of 2,048 cycles
per block is met only with two banks. The sizes in this plan are derived for
two banks. The choice is pending the first synthesis.

Clocks, modes and corners
-------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` period
     - ``shift`` period
     - registers
   * - ``clk``
     - 893 ps
     - 10 ns
     - tiles, ring stops, shard buffers, feeder, drain, sequencer
   * - ``cfg_clk``
     - 5 ns
     - 10 ns
     - register ring

The two clocks are asynchronous. Every crossing goes through ``age_sync``:
the start request into ``clk``, and the acknowledge, busy and
``BLOCKS_DONE`` (as a Gray code) into ``cfg_clk``. The configuration itself
crosses without a synchronizer, because the holding bank is stable from
request to acknowledge. Each crossing is bounded by a maximum delay with no
hold check. In ``shift`` mode ``scan_en`` is high, every clock gate is open,
and both clocks run at 10 ns.

Clock uncertainty is 27 ps for setup and 8 ps for hold in both modes. Cell and
net delays take a 5 % on-chip variation derate, early and late. Setup is
judged at SS (0.63 V, 100 C) and hold at both SS and FF (0.77 V, 0 C).
``fakeram_256x64`` has a typical view only, so its cell delays take a 10 %
derate at every corner, and every figure that rests on it is an estimate.

Resets
------

``u_rst_sync`` and ``u_cfg_rst_sync`` assert their output as soon as the pin
falls and release it on the second rising edge after the pin rises. Their two
flops have an asynchronous clear and stay out of the scan chains. Every other
flop takes a synchronous reset from the synchronizer of its domain, because
ASAP7 scan flops have no asynchronous reset. The synchronized ``clk`` reset
also gates the valid, ready and credit outputs directly, and the holding bank
in ``u_cfg`` has no reset. The behaviour of each reset is given in
"Anglesite-AGE interface", section "Clocks and resets".

The synchronized ``clk`` reset must reach every flop of both levels in one
cycle. ``u_rst_sync`` is therefore placed at the foot of the feeder spine,
about 100 um from the south-edge outputs that it gates and about 250 um from
the farthest tile register.

Scan and clock gates
--------------------

Scan is muxed-D. After the floorplan every flop is swapped for its ``SDFH``
twin, and the chains are stitched by location after a first global placement.
``SDFHx1`` has only an inverted output, so a chain inverts where it passes
one. A chain stays within one clock domain, holds at most 1,000 flops, and
never ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - clock
     - flops (estimate)
     - flops per chain
   * - 0 to 31
     - tile ``i`` owns chains ``4i`` to ``4i+3``
     - ``clk``
     - about 2,850 per tile
     - about 710
   * - 32 to 38
     - top
     - ``clk``
     - about 4,800
     - about 690
   * - 39
     - top
     - ``cfg_clk``
     - about 80
     - about 80

The tile estimate counts 2,048 accumulator and shadow bits, 512 product bits,
144 input bits, 128 drain bits and its control. The top estimate is led by
the two ring stops (about 1,300 flops each, of which 1,024 are slots) and the
two skid buffers (about 390 each). These counts are pending the first
synthesis.

Clock gates are ``age_clock_gate`` with their test enable on ``scan_en``, so
that shift reaches every gated register. ``scan_en`` gets a buffer tree of its
own.

Floorplan
---------

The sizes below are derived from the planned cell counts. They are
re-derived after the first placement of each level, and the outlines change
with them.

Tile
~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - cells
     - 26,000
     - estimate
   * - synthesized area with scan flops
     - about 3,060 um2
     - 0.118 um2 a cell
   * - placed area
     - about 3,550 um2
     - 16 %, the middle of the 8 to 24 % that repair, hold buffers and the
       clock tree add on ASAP7
   * - core
     - 72 by 85 um, 6,120 um2
     - 3,550 / 0.58
   * - utilization over the growth range
     - 54 to 62 %
     - 3,300 to 3,790 um2 placed

The tile's 290 pins lie on its 85 um edge that faces the spine, on M4.
At four M4 tracks apart (0.192 um) they take about 56 um of that edge.

Top outline
~~~~~~~~~~~

The width is four tile columns (4 x 72 um), two plain channels of 8 um, the
20 um spine and two 3 um edge margins, 330 um in all. The height is the 56 um
south band, a 4 um channel, two tile rows (2 x 85 um), a 10 um channel between
the rows and a 10 um north strip, 250 um in all. The outline is therefore
330 by 250 um (82,500 um2, 1.32:1) with the wide edge south. The tiles take
48,960 um2 (59 %), the SRAMs 5,618 um2 (7 %), and the top's own cells about
1,650 um2 placed (12,000 cells at the tile's area per cell and growth).

South band
~~~~~~~~~~

The band is 56 um deep. The SRAMs (16.72 by 42 um) stand on the south edge,
and a 14 um strip above them carries the east-west wiring and the logic that
joins the units. The units follow the spine order from west to east.

.. list-table::
   :header-rows: 1

   * - x (um)
     - contents
   * - 3.0 to 80.7
     - ``u_cw_buf`` with the pairs ``u_h0_lo``, ``u_h0_hi`` and
       ``u_h1_lo``, ``u_h1_hi``
   * - 80.7 to 122.7
     - ``u_cw_stop``, full depth, above the ``cw_in_`` and ``cw_out_`` pins
   * - 122.7 to 164.7
     - ``u_ccw_stop``, full depth, above the ``ccw_in_`` and ``ccw_out_``
       pins
   * - 164.7 to 242.4
     - ``u_ccw_buf``, the same two pairs
   * - 242.4 to 327.0
     - ``u_inj_skid``, ``u_feeder/u_wgt_skid``, the result queue and result
       register of ``u_drain``, above the ``inj_``, ``wgt_`` and ``res_``
       pins
   * - strip, near x = 165
     - read and hold stages of ``u_feeder``, ``u_seq``, ``u_rst_sync`` and
       the tile select register of ``u_drain``, at the foot of the spine

The two SRAMs of a half form a pair. The SRAM pins are on the west edge on M4,
so the west SRAM of each pair is mirrored about its y axis and the two face
each other across a 4.32 um pin channel. Half of that channel holds five hold
buffers for each of the pair's 148 inputs (740 ``HB1xp67`` cells of
0.058 um2, 43 um2 against 45 um2 at 50 % density over the 42 um length). The
other half carries the pin escape up to M5, which is free over the SRAMs. The
two pairs of a direction stand back to back 2.16 um apart, so one direction
takes 2 x 37.76 + 2.16 = 77.68 um.

About 512 signals cross the band east of the spine's foot (counterclockwise
read data, weight rows, the local shard and result beats). M6 over the whole
band depth and M4 in the strip carry them at about 75 % of their tracks. This
is the band's main routing risk and is checked at the first global route of
the top.

Tile array and feeder spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tiles stand in two rows of four. The south row (y = 60 to 145 um) holds
``u_tile0`` to ``u_tile3`` from west to east, and the north row (y = 155 to
240 um) holds ``u_tile4`` to ``u_tile7``. The columns are at x = 3 to 75, 83
to 155, 175 to 247 and 255 to 327 um. The two west columns are placed as
drawn, with their pins on the east edge. The two east columns are mirrored
about the y axis, so every tile's pins face the spine. Channels between tiles
are plain and at most 10 um wide. Every position is snapped to the site and
M4/M5 track grid.

The feeder spine runs north between the second and third columns. It holds
``stall_q`` and the broadcast registers of ``u_feeder`` at its middle (x =
165, y = 150 um), the first level of the tile select (a 4:1 for each row)
beside each row, the repeaters, and the clock trunk. Signals reach the outer
columns on M6 over the inner tiles, which use nothing above M5. The busiest
section, between the band and the south row, carries about 530 signals
(258 from the hold stage to the broadcast registers, 256 drain bits after the
row select, drain control and reset). At a 64 nm M7 pitch and 60 % use that
is about 56 um of M7, so the bundle spreads from the spine over about 18 um of
each inner column.

With ``stall_q`` at the spine's middle, the farthest tile enable (a clock
gate in a corner tile) is about 250 um away, about 300 ps at SS with
repeaters.

Pins
~~~~

Top signal pins are on M5. On the south edge each group lies above the unit
behind it, in the order and bit order of "Anglesite-AGE interface", section
"Top-level ports". The ring groups (520 pins) share the 84 um under the two
stops, and the ``inj_``, ``wgt_`` and ``res_`` groups (390 pins) share the
84.6 um under the east column. The north edge pins are centred on the spine
at a 1 um pitch, in this order from west to east:

#. ``scan_in[0]`` to ``scan_in[39]``
#. ``cfg_in_data[0]`` to ``cfg_in_data[7]``, ``cfg_in_valid``
#. ``cfg_rst_n``, ``cfg_clk``
#. ``clk``, on the spine's centre line
#. ``rst_n``, ``scan_en``
#. ``cfg_out_data[0]`` to ``cfg_out_data[7]``, ``cfg_out_valid``
#. ``scan_out[0]`` to ``scan_out[39]``

``u_cfg`` and ``u_cfg_rst_sync`` sit in the north strip beside their pins.
Exact pin positions are pending the first placement of the top.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - supply
   * - tile
     - M1 to M5, pins on M4
     - M1 and M2 rails, M5 straps that are the supply pins
   * - top
     - M1 to M7, pins on M5
     - M1 and M2 rails and M5 straps in the band, spine and north strip,
       M8 and M9 mesh

Clock structure
---------------

``clk`` enters on the north edge at the spine's centre line. A trunk runs
south down the middle of the spine on M7 to the band's strip. At each tile
row's height a branch on M6 leaves it for the four tile clock pins of that
row, and at the band a branch on M6 runs east and west along the strip. The
trunk and its branches are drawn 64 nm wide (twice the minimum) at twice the
minimum spacing, and are driven by ``BUFx12f_ASAP7_75t_L`` at the pin and at
most every 100 um. They are placed by the floorplan script, and the tree
builder builds only the leaf trees below them. The SRAM clock pins are hung
on the band's register tree after that tree is built. ``cfg_clk`` gets a small
tree of its own in the north strip.

Clock latency
~~~~~~~~~~~~~

At SS a ring output has 893 - 490 - 27 = 376 ps from the clock at its port
register. Port budgets are counted from the mean clock arrival at the port
registers, so the core's insertion delay does not reduce that time at
sign-off. The chip must still balance the clock pins of the eight cores, and
the core's own latency adds to the chip's. The insertion delay at SS from the
``clk`` pin to the ring port registers is therefore budgeted at 300 ps.

The path runs about 200 um down the spine and up to 65 um along the band to
the stop columns. A ``BUFx12f`` at SS drives 100 um of the double-width M7
wire (about 15 fF) and the next repeater (2.3 fF) in about 30 ps, and the
wire adds about 6 ps, so the trunk takes about 0.37 ps per um.

.. list-table::
   :header-rows: 1

   * - segment
     - length
     - estimate (SS)
     - budget (SS)
   * - trunk, ``clk`` pin to the band
     - 200 um
     - 75 ps
     - 150 ps
   * - band branch to the stop columns
     - up to 65 um
     - 25 ps
     - 60 ps
   * - leaf levels to the ring port registers
     -
     - 50 ps
     - 90 ps
   * - ``clk`` pin to the ring port registers
     -
     - 150 ps
     - 300 ps

At the stall net's rate (250 um in 300 ps, 1.2 ps per um) the same 265 um
would take 320 ps. The trunk is faster than the stall net because it carries
no loads along its length and is twice as wide, so the budget sits near the
stall net's rate and at about twice the estimate.

The tile's own tree, from its ``clk`` pin through its clock gates to its
registers, is limited to 120 ps at SS with 30 ps of skew inside the tile. The
top delivers the clock to the eight tile pins at the band's register latency
less the tile's tree latency, within 20 ps of one another. At the estimated
rate the farthest tile pin is reached in about 90 ps, so the top's registers
are balanced to that plus the tile's tree, at most 210 ps, which is inside the
300 ps budget. The skew across the hierarchy is then divided as follows.

.. list-table::
   :header-rows: 1

   * - part
     - skew (SS and FF)
   * - inside a tile
     - 30 ps
   * - among the top's own registers
     - 30 ps
   * - between the tiles and the top
     - 40 ps
   * - compute domain, measured flat
     - 100 ps (the specification's)

The port registers of each interface stay within 30 ps of their mean arrival
at every corner. Every figure in this section is checked after clock tree
synthesis and is pending the first tree.

Power grid and IR drop
----------------------

The static drop is divided between the levels. The tile may drop 1.0 % and the
top 2.0 % of the 0.7 V typical supply, 3 % together.

The tile has M1 and M2 rails along its rows and M5 straps 0.12 um wide at
5.4 um for each net, which are its supply pins. The top has an M8
(horizontal) and M9 (vertical) mesh of 1.6 um straps at a 10.8 um pitch for
each net, VDD and VSS interleaved. Over each tile, stacked vias (V5 to V7,
two cuts a level) join every M8 strap to each tile M5 strap of the same net
that it crosses. The top adds no M6 or M7 straps over the tiles, which leaves
those layers to the spine. In the band, spine and north strip the top has its
own rails and M5 straps joined up to M8, and M5 straps across each SRAM
reach its M4 supply stripes.

The tiles are abstracts at the top, and their timing views carry no power.
The top's drop run therefore loads the M5 supply pins of each of the eight
tiles with the tile's power measured under the sustained workload, adds
4 mW for each SRAM and the top's own cells at their activity, and judges the
total within 2.0 %. Without the tile current the run would see about 40 of
128 mW and pass a grid that is too weak.

.. list-table::
   :header-rows: 1

   * - load (typical, 0.7 V)
     - power
     - basis
   * - eight tiles
     - 8 x 11 mW = 88 mW
     - 32 MACs at 1.12 GHz and about 0.3 pJ per MAC and cycle, with its
       registers and clock
   * - eight SRAMs
     - 8 x 4 mW = 32 mW
     - the specification's estimate
   * - top's own cells, clock trunk and spine repeaters
     - 8 mW
     - 12,000 cells at the tile's power per cell, plus 3 mW
   * - total
     - 128 mW, 183 mA per rail
     -

The tile figure is an estimate until ``test=workload`` gives the measured
power of the routed tile, and the grid is re-checked with that figure.

The grid is fed at the points below, which stand for the bumps or the chip
grid above the core and are given to sign-off as the supply sources. Each
point lands on the nearest M9 strap of its net and carries about 6 mA.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - x (um)
     - y (um)
     - points
   * - VDD
     - M9
     - 27, 81, 135, 189, 243, 297
     - 25, 75, 125, 175, 225
     - 30
   * - VSS
     - M9
     - 54, 108, 162, 216, 270, 324
     - 25, 75, 125, 175, 225
     - 30

The load averages 183 mA / 82,500 um2 = 2.2 uA per um2 (J). M8 and M9 are
taken at about 0.4 ohm per square, so the mesh acts as a sheet of
0.4 x 10.8 / 1.6 = 2.7 ohm per square (R). With point feeds about 52 um
apart (P) the worst drop is about J x R x P² / 2, 8.0 mV or 1.15 %. Each
tile draws 15.7 mA per rail through about 104 via stacks per net, 0.15 mA
each through about 14 ohm, which adds 2.1 mV or 0.3 %.

.. list-table::
   :header-rows: 1

   * - part
     - estimate
     - budget
   * - M8 and M9 mesh from the feed points
     - 1.15 %
     - 1.2 %
   * - via stacks from M8 to the tile pins
     - 0.3 %
     - 0.3 %
   * - top rails and M5 straps to the top's cells
     -
     - 0.5 %
   * - top, worst node
     -
     - 2.0 % (the specification's)
   * - tile, M5 pins to its cells
     -
     - 1.0 % (the specification's)

A tile cell therefore sees at most 2.5 %. The grid and feed points are
re-sized once the tile power is measured, and the drop figures are pending the
first routed top.

Timing budgets
--------------

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - budget (``func``)
     - left inside at SS
   * - ``cw_*``, ``ccw_*``
     - 490 ps
     - 376 ps
   * - ``inj_*``, ``wgt_*``, ``res_*``
     - 357 ps
     - 509 ps
   * - ``cfg_in_*``, ``cfg_out_*``
     - 2.5 ns
     - 2,473 ps
   * - every port in ``shift``
     - 2.5 ns on each side
     - 7,473 ps

The time left inside is the period less the budget and the setup
uncertainty. Every functional port is registered at the pin, except
``res_ready``, which drives the load enable of the result register, and the
reset gating of the valid, ready and credit outputs. Inputs are driven by
``BUFx2_ASAP7_75t_L`` and outputs drive 10 fF.

Tile ports
~~~~~~~~~~

The tile's budgets follow from the floorplan. Every tile port connects to a
top register at most 250 um away: ``stall_q`` and the broadcast registers at
the spine's middle, the drain control, ``u_rst_sync`` at the spine's foot, and
the tile select register.

.. list-table::
   :header-rows: 1

   * - ports
     - budget (``func``)
     - left inside at SS
     - derivation
   * - ``feed_*``, ``drain_read``, ``drain_addr``, ``rst_n``
     - 370 ps (minimum 20 ps)
     - 496 ps
     - ``SDFHx1`` clock to output at SS (70 ps) and 250 um of repeated
       wire (300 ps), with that register alone at FF as the minimum
   * - ``drain_data``
     - 390 ps (minimum 0)
     - 476 ps
     - 250 um of wire (300 ps), the select (60 ps) and setup (30 ps)
   * - ``scan_in``, ``scan_out`` in ``func``
     - 223 ps
     -
     - a quarter of the period
   * - every port in ``shift``
     - 2.5 ns on each side
     -
     -

Paths inside the core
~~~~~~~~~~~~~~~~~~~~~

The stall goes from ``stall_q`` to every tile enable in one cycle, with no
register between. Its 300 ps of wire, 70 ps of clock to output, the clock
gate's setup, 27 ps of uncertainty and the derate leave about 450 ps of the
period. The credit path from a freed slot to the ``*_in_credit`` register
stays inside its stop column, beside the SRAMs whose writes free the slot.
The SRAM read to the feeder's read stage crosses at most 160 um of the band
and rests on the typical SRAM view, so its slack is an estimate.

Placed timing at SS must be within 5 % of the period (45 ps) before the flow
goes on to the clock tree. Hold is repaired and signed off at SS and FF, and
the tile keeps 5 ps of hold margin of its own, because flat timing reads hold
inside a block worse than the block alone. SLVT cells stay at or below 25 %
of the cells at each level, and LVT is not limited. The fixed hop and credit
latencies are given in "Anglesite-AGE interface", section "Links".

Protocol models
---------------

The ring's ownership and credit rules are model-checked under ``make model``.
The message model covers four cores, two hops clockwise and one
counterclockwise, trains of two flits and two slots per link, over two blocks
of two rounds. The ring stop model covers one ring stop and its shard buffer
cycle by cycle. Both check ownership, data, order and deadlock.

Project checks
--------------

The project's own scripts check what sign-off does not measure:

* The floorplan check holds each placed level to this plan (utilization,
  keep-outs, channel widths, pin sides, edges and layers, macro orientation,
  scan chains, routing layers and the SLVT share).
* The pin-order check compares the placed south-edge pins with the spine
  order and reports every mismatch.
* The flat timing script times the stall register and the broadcast registers
  to every tile endpoint across the hierarchy, for setup and hold at SS and
  FF, and reports the skew of the compute domain.
* The scan shift simulation flushes every chain.
* A four-state simulation checks that no control output is unknown after
  reset.
