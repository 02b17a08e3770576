Anglesite-AGE implementation plan
=================================

Anglesite-AGE is the ring all-gather and INT8 matrix engine of one NPU core,
built on ASAP7 for 1.25 GHz (800 ps). Release 1.4 is the same block as a
1.12 GHz (893 ps) part, and release 1.5 is its faster grade, with the same
function, ports, outlines and pins. Eight copies of the core sit on a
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
     - cells, first synthesis
     - cells, signed-off layout
     - cell limit
   * - tile
     - ``age_tile``
     - ``u_tile0`` to ``u_tile7``
     - 11,899 each
     - 13,919 each
     - 24,000
   * - top
     - ``age_top``
     - one
     - 10,939 of its own, 106,131 with the tiles
     - 26,392 of its own
     - 24,000 of its own

The cell limits are the specification's and apply to the synthesized
netlist. The top is synthesized with the tile as a black box, so its own count
excludes the tiles. Layout counts exclude taps and fill, and include the
buffers that repair and the clock tree add.

The planned size is about 12,000 cells for each tile and about 106,000 in all.
A tile holds 2,838 flops and 32 INT8 multipliers with their adders and INT32
accumulators, and synthesis maps that to 11,899 cells. An earlier estimate of
26,000 cells for each tile and 220,000 in all was about twice what this logic
maps to. No logic is added for size, and the tile's limit of
24,000 cells is twice the corrected estimate.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_cw_stop``, ``u_ccw_stop``
     - ``age_ring_stop``
     - in-link pin register and eight slots, forwarding, out register,
       out-link credit counter, protocol-error flag
   * - ``u_cw_buf``, ``u_ccw_buf``
     - ``age_shard_buf``
     - halves A and B of one direction, with write and read ownership
   * - ``u_h0_lo``, ``u_h0_hi``, ``u_h1_lo``, ``u_h1_hi`` in each buffer
     - ``age_sram``
     - ``fakeram_256x64`` holding bits 63:0 (``lo``) or 127:64 (``hi``)
       of half A (``h0``) or half B (``h1``), clocked through its own gate
       ``u_clock_gate``
   * - ``u_inj_skid``
     - ``age_skid``
     - inject pin register and skid buffer, three entries in all
   * - ``u_feeder``
     - ``age_feeder``
     - weight skid buffer ``u_wgt_skid``, SRAM read and hold stages,
       broadcast registers and the stall register ``stall_q``
   * - ``u_drain``
     - ``age_drain``
     - tile reads, a select register for each tile row (``g_row``), the
       row choice, result queue and result register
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
Tile ``i`` takes bits ``[16i+15:16i]`` of the activation word. Each MAC keeps
its accumulator as a low and a high half of 16 bits. The high half changes
only in a row whose carry out of the low half differs from the product's
sign, and then by one, so it sits behind a clock gate of its own that opens
in such a row and in the first row of a block. Under the workload the high
halves are clocked in about 6 % of the rows. After the last
row of a block each tile copies its sums into its shadow bank, and
``u_drain`` reads them out through its row select registers into the result
port.

``u_cfg`` is the core's node on the register ring. An accepted start copies
the configuration into a holding bank and passes it to ``u_seq`` through a
synchronized request and acknowledge.

Shard buffers
~~~~~~~~~~~~~

The two SRAMs of a half share their enable, address and write select, and
the owner bit of the half chooses between the writer's and the array's port.
Each ``age_sram`` clocks its macro through its own clock gate
(``u_clock_gate``), whose enable is the SRAM's enable and whose test enable
is ``scan_en``. The macro therefore sees a clock edge only in a cycle in which
it is read or written, and its read data holds through the cycles between.
The gate is also open while the compute reset is held, with the enable low,
because the testbench's SRAM model restarts its access-order check only on a
clock edge. Under the sustained workload the gates take the SRAMs' clock-pin
power from 24.1 mW to 11.3 mW in the release 1.2 sign-off (estimate).

Drain
~~~~~

The drain issues at most one tile read per cycle, beat ``b`` to tile
``b[5:3]``, and takes the tile's ``drain_data`` in the second cycle after the
issue. The tile select is split by tile row. Tiles 0 to 3 form the south row
and tiles 4 to 7 the north row, so the row is bit 2 of the tile number.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - clock
     - loaded with
   * - ``g_row[0].data_q``, ``g_row[1].data_q``
     - 128 each
     - ``clk`` through ``g_row[*].u_row_gate``, open when a beat of that row
       arrives
     - the 4:1 selection of the row's four ``drain_data`` buses
   * - ``row_q``
     - 1
     - ``clk``, loaded with every arriving beat
     - the row of that beat

The 2:1 choice by ``row_q`` feeds the four result queue entries and the
result register. The two levels add no cycle, so a beat reaches the queue or
``res_data`` in the cycle in which a single 8:1 select register would pass
it on. Each row register stands in the spine beside its row, and only its
128 bits run down to the south band.

Sizing parameter
~~~~~~~~~~~~~~~~

``ACC_BANKS`` in ``rtl/age_config.vh`` sets the accumulator banks per MAC.
With 2, the shadow bank holds a finished block while the next one
accumulates, and a block takes 2,048 cycles. With 1 the array stops for the
drain, and a block takes 2,117 cycles in steady state with ``res_ready`` high,
69 more than with two banks and so 5 more than the specification's 64 extra
drain cycles (the top bench's workload run with ``ACC_BANKS`` at 1,
``runs/release_1.9.rst``). The value is 2. In the first synthesis two banks
gave 106,131 cells in all and one bank 96,938, and only two banks meet the
specification's goal of 2,048 cycles per block. Every size in this plan is for two banks.

Clocks, modes and corners
-------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` period
     - ``shift`` period
     - registers
   * - ``clk``
     - 800 ps (893 ps in the 1.12 GHz grade)
     - 10 ns
     - tiles, ring stops, shard buffers, feeder, drain, sequencer
   * - ``cfg_clk``
     - 5 ns
     - 10 ns
     - register ring

The two clocks are asynchronous. Every crossing goes through ``age_sync``:
the start request into ``clk``, and the acknowledge, busy, ``BLOCKS_DONE``
(as a Gray code) and the two protocol-error flags into ``cfg_clk``. The configuration itself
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

``u_rst_sync`` and ``u_cfg_rst_sync`` have three stages. They assert their
output as soon as the pin falls and release it on the third rising edge after
the pin rises. The second stage gates the valid, ready and credit outputs, and
the third resets the logic. The three flops of each have an asynchronous clear
and stay out of the scan chains. Every other flop takes a synchronous reset
from the third stage of its domain, because ASAP7 scan flops have no
asynchronous reset. The holding bank in ``u_cfg`` has no reset. The behaviour
of each reset is given in "Anglesite-AGE interface", section "Clocks and
resets".

The synchronized ``clk`` reset must reach every flop of both levels in one
cycle. In the signed-off layout of ``8c19f12`` the third stage of
``u_rst_sync`` sits at the foot of the feeder spine (x = 140.0 um,
y = 69.1 um), beside the south tile row and above the south-edge outputs that
it gates.

Scan and clock gates
--------------------

Scan is muxed-D. After the floorplan every flop is swapped for its ``SDFH``
twin, and the chains are stitched by location after a first global placement.
In the tile each chain takes its flops one clock net at a time, so that a hop
crosses from one clock gate's branch to another only where a net's run ends.
Such a crossing sees the skew between the branches, and in release 1.2 every
scan hop with hold buffers was one. Each net's flops run as a short path,
ordered by nearest neighbour and then by 2-opt, and the next net is the one
with a flop nearest to where the chain stands. A flop's only output drives
its logic and the next flop's ``SI``, so a long hop is wire on a weak driver,
which coupling to switching neighbours slows most (see `Release 1.6
coupling`_). The top's chains run as serpentines over 2.16 um strips.
``SDFHx1`` has only an inverted output, so a chain of an odd number of flops
inverts. A chain stays within one clock domain, holds at most 1,000 flops, and
never ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - clock
     - flops
   * - 0 to 31
     - tile ``i`` owns chains ``4i`` to ``4i+3``
     - ``clk``
     - 2,838 per tile
   * - 32 to 38
     - top
     - ``clk``
     - 5,106
   * - 39
     - top
     - ``cfg_clk``
     - 75

The length and inversion of each chain are given in "Anglesite-AGE
integration notes", section "Scan". The top has 5,187 flops, of which the six
reset synchronizer flops are not scanned, and the spare flops of both levels
stay off the chains.

Clock gates are ``age_clock_gate`` with their test enable on ``scan_en``, so
that shift reaches every gated register. A tile has 37: one for each of the
input, product, accumulator, shadow and drain registers, and one for the
accumulator high half of each MAC, and the layout clones them into 61 (see
`Clock structure`_). ``scan_en``, both resets before and after their
synchronizers and every clock-gate enable are built as buffered trees after
the clock tree, with a holding driver of at least ``BUFx4f``, a repeater
every 22 um (0.5 kohm of M4 at 0.0203 kohm/um, less a tenth) and the clock
rule's spacing, so that no quiet net is held through a long wire by a weak
cell.

Floorplan
---------

The tile's outline comes from the measured routed cell area of an earlier
layout, and the top's outline from the tile, the channels, the spine and the
south band. Both are locked by the specification's die-area goals of
4,170 um2 for the tile and 63,000 um2 for the top.

Tile
~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - cells
     - 11,899
     - synthesis
   * - routed cell area without fill
     - 2,361 um2
     - the routed tile of the earlier 60.912 by 71.280 um outline, at
       ``a653de3``
   * - core
     - 59.076 by 68.580 um, 4,051 um2
     - 2,361 / 0.58 = 4,071 um2, on the site and track grid
   * - die
     - 60.048 by 69.120 um, 4,150 um2
     - the core with margins of 0.486 um in x and 0.27 um in y, sides on
       multiples of 0.432 um and 2.16 um so that every copy lands on sites
       and M4/M5 tracks at the top
   * - utilization, routed without fill
     - 58 +- 1 %
     - judged by the routed floorplan check

The die's height is 32 steps of 2.16 um and its width 139 steps of 0.432 um,
the pair that puts 2,361 um2 nearest 58 % of the core within the goal. The
placed utilization, before the clock tree, the routed repair and the hold
buffers, is reported beside the routed figure and not judged.

The tile's 290 pins lie on M4 on its east edge (69.12 um), which faces the
spine, from y = 1.02 to 68.08 um. They stand 0.24 um apart (five M4 tracks)
within a group and 0.192 um (four tracks) where the rounding of the spread
falls, 0.232 um on average. From south to north they are ``drain_data``,
``drain_read`` and ``drain_addr``, ``clk``, ``rst_n``, ``feed_stall``,
``feed_first`` and ``feed_last``, ``feed_act``, ``feed_wgt`` and the scan
ports. West of the spine the tile is placed as drawn, and east of it mirrored
about its y axis, so every pin edge faces the spine.

Top outline
~~~~~~~~~~~

The width is two 3.024 um edge margins, four tile columns (4 x 60.048 um),
two plain channels of 8.208 um and the 24.192 um spine, 286.848 um in all. The
height is the 56.16 um south band, a 4.32 um channel, two tile rows
(2 x 69.12 um) 8.64 um apart and a 10.8 um north strip, 218.16 um in all. The
outline is therefore 286.848 by 218.16 um (62,579 um2, 1.315:1) with the wide
edge south. The widest plain channel is the 8.64 um one between the rows.
The tiles take 33,204 um2 (53 %) and the SRAMs 5,618 um2 (9 %). Tile corners
lie on multiples of 0.432 um in x and 2.16 um in y.

.. list-table::
   :header-rows: 1

   * - tile column
     - x (um)
   * - 0 (``u_tile0``, ``u_tile4``)
     - 3.024 to 63.072
   * - 1 (``u_tile1``, ``u_tile5``)
     - 71.280 to 131.328
   * - spine
     - 131.328 to 155.520
   * - 2 (``u_tile2``, ``u_tile6``), mirrored
     - 155.520 to 215.568
   * - 3 (``u_tile3``, ``u_tile7``), mirrored
     - 223.776 to 283.824

The south row (``u_tile0`` to ``u_tile3``) spans y = 60.48 to 129.60 um and
the north row (``u_tile4`` to ``u_tile7``) y = 138.24 to 207.36 um.

South band
~~~~~~~~~~

The band is 56.16 um deep. The SRAMs (16.72 by 42 um) stand on the core's
south edge at y = 2.16 um, the clockwise ones at the west end and the
counterclockwise ones at the east end. The middle of the band lies under the
spine's foot and holds the logic behind every south pin.

.. list-table::
   :header-rows: 1

   * - x (um)
     - contents
   * - 3.024 to 85.024
     - ``u_cw_buf`` with the pairs ``u_h0_lo``, ``u_h0_hi`` (from 3.024)
       and ``u_h1_lo``, ``u_h1_hi`` (from 45.104)
   * - 85.024 to 201.824
     - ``u_cw_stop`` and ``u_ccw_stop`` above the ring pins, ``u_inj_skid``,
       ``u_feeder`` with ``u_wgt_skid``, ``u_drain`` with the result queue
       and register above the ``inj_``, ``wgt_`` and ``res_`` pins,
       ``u_seq`` and ``u_rst_sync``
   * - 201.824 to 283.824
     - ``u_ccw_buf``, the same two pairs (from 201.824 and 243.904)
   * - strip above the SRAMs, y = 44.16 to 58.32 um
     - east-west wiring, repair buffers, the SRAM clock buffers

An earlier layout had both SRAM groups west of x = 235 um and the inject,
weight and result pins at the east end, where the placer left the band empty
and pulled that logic about 100 um toward the spine's foot. With every south
pin between the two groups, the logic lies beside its pins and no part of the
band is idle.

The two SRAMs of a half form a pair. The SRAM pins are on the west edge on M4,
so the low word (``lo``) of each pair is mirrored about its y axis and the two
face each other across a 6.48 um pin channel. Every SRAM has a keep-out of
1.08 um, which leaves a 4.32 um channel between the keep-outs. A soft
blockage keeps that channel free of the placer's logic, for the hold buffers
of the pair's 148 inputs (five each, 740 ``HB1xp67`` cells of 0.058 um2,
43 um2 against 45 um2 at 50 % density over the 42 um length) and the pin
escape up to M5. A pair is 2 x 16.72 + 6.48 = 39.92 um wide. The two pairs of
a direction stand back to back 2.16 um apart, so one direction takes
2 x 39.92 + 2.16 = 82.0 um.

The SRAMs lie on the rows' grid in y, and every signal pin lies on a track of
its layer, which the flow's macro gate checks after macro placement. In x the
SRAMs are off the site grid by design, because the SRAM width is no multiple
of the site width. The gate also fails a macro that lies outside the core,
overlaps another or is rotated.

Tile array and feeder spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tiles stand in two rows of four, at the positions given above. Channels
between tiles are plain, 8.208 um between columns and 8.64 um between the
rows, inside the specification's 10 um.

The feeder spine runs north between the second and third columns, 24.192 um
wide with its centre line at x = 143.424 um. It holds ``stall_q``, the first
level of the tile select (``u_drain.g_row[*]``, a 4:1 register for each row)
beside each row, the repeaters, and the clock trunk. Signals reach the outer columns on M6 and M7 over the
inner tiles, which use nothing above M5.

Each of the 128 weight bits reaches the eight tiles through a planned
repeater tree of nine buffers, built before global placement: a root buffer
behind the broadcast register, a ``BUFx12f`` for each inner tile, which
drives that tile's pin and a ``BUFx4f`` for the outer tile of its side. The
cells start at the spine and in the outer channels, and the placer moves them
along their paths. Their cells and nets are kept from repair, which would
otherwise buffer each bit again, about 15 buffers a bit. Every pin of the
tree slews at most 68 ps at SS.

Register ring
~~~~~~~~~~~~~

The ``cfg_clk`` registers and the logic in front of their D inputs (236 cells
with ``u_cfg_rst_sync``) are held by an inclusive region to the north strip,
x = 92.424 to 194.424 um and y = 208.44 to 216.0 um, under the north pins.
Their tree then stays in the strip too. The crossings into ``clk`` are bounded
to one ``clk`` period, which the about 100 um from the strip to the spine's
middle meets with a wide margin.

Pins
~~~~

Top signal pins are on M5. On the south edge every group lies in the middle
of the band, in the order and bit order of "Anglesite-AGE interface", section
"Top-level ports".

.. list-table::
   :header-rows: 1

   * - edge
     - x (um)
     - pins
   * - south
     - 86.0 to 118.0
     - ``cw_in_`` and ``cw_out_`` groups (260)
   * - south
     - 120.0 to 152.0
     - ``ccw_in_`` and ``ccw_out_`` groups (260)
   * - south
     - 154.0 to 200.8
     - ``inj_``, ``wgt_`` and ``res_`` groups (390)
   * - north
     - 92.424 to 194.424
     - the list below, 1 um apart, ``clk`` on the spine's centre line

The north edge pins are in this order from west to east:

#. ``scan_in[0]`` to ``scan_in[39]``
#. ``cfg_in_data[0]`` to ``cfg_in_data[7]``, ``cfg_in_valid``
#. ``cfg_rst_n``, ``cfg_clk``
#. ``clk``, on the spine's centre line
#. ``rst_n``, ``scan_en``
#. ``cfg_out_data[0]`` to ``cfg_out_data[7]``, ``cfg_out_valid``
#. ``scan_out[0]`` to ``scan_out[39]``

The exact pin positions are in the top's LEF.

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
     - M1 to M7, pins on M5, clock on M5 to M7
     - M1 and M2 rails, M5 straps over the standard cells, M6 straps, M7
       straps, M8 and M9 mesh

Spare cells
-----------

Both levels carry islands of spare cells for later metal-only changes, about
1 % of each level's synthesized cells. They are put into the routed design
in the ECO stage before fill, on free sites next to each island's centre, so
that no placed cell or wire of the design moves for them. Every input is tied
to the island's own tie cell, to the level that does not control the gate
(high for the NAND2 inputs, the OAI21 ``B`` and the OA22 ``B1`` inputs, low
otherwise), and every output is open. A spare flop has its clock, data, scan
input and scan enable tied low and stays off the scan chains. The spares and
their tie nets are kept from repair.

.. list-table::
   :header-rows: 1

   * - cell
     - each tile island
     - each top island
   * - ``SDFHx1``
     - 1
     - 1
   * - ``INVx1``, ``INVx2``
     - 1, 2
     - 2, 2
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - 1, 1
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - 2, 2
   * - ``AO22x1``, ``OA22x2``
     - 1, 1
     - 1, 1
   * - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - 2, 2
   * - ``TIELOx1``, ``TIEHIx1``
     - 1, 1
     - 1, 1
   * - spares in all
     - 9 islands, 126 cells
     - 7 islands, 135 cells

The register ring's island has twice the logic of the other top islands (four
each of the inverters, two each of the buffers, AO22 and OA22, four each of
the other gates) and one flop, 33 cells, because the release 1.4 change used
all of that island's logic but two inverters for one register and one status
bit. All are RVT. The tile's nine islands stand on a 3 by 3 grid over the core,
at x = 10, 30 and 50 um and y = 12, 35 and 57 um, named by compass point
(``spare_sw_*`` to ``spare_ne_*``, ``spare_c_*`` in the middle). The top's
islands stand at the mean place of each unit's registers, named after it:
``spare_cw_stop_*`` and ``spare_ccw_stop_*`` beside the ring stops,
``spare_cw_buf_*`` and ``spare_ccw_buf_*`` beside the shard-buffer control,
``spare_drain_*``, ``spare_seq_*`` in the spine, and ``spare_cfg_*`` in the
register ring's strip. Their places in the signed-off layout are in
"Anglesite-AGE integration notes", section "Spare cells".

Clock structure
---------------

Both levels' clock trees are designed from the data flow and built by script
(``flow/age_tile/clock_tree.tcl``, ``flow/age_top/clock_tree.tcl``). The tree
builder makes only the top's leaf trees under the trunk's taps.

Inside the tile the clock pin on the east edge drives a port buffer, one
trunk buffer at the centre of the tile and eight tap buffers spread over it.
Every clock gate is cloned in the layout flow, once for each 130 registers or
part of them and again until no clone's registers span more than 50 um, so
the tile's 37 gates become 61 clones, each standing at the centre of its own
registers with the gate's enable and test enable. Each clone drives exactly
one level of leaf buffers of at most 32 registers. Clones with a single leaf
and the two ungated registers take a balance buffer, and gates, leaves and
balance buffers are sized so that every branch arrives together at SS. Every
cell of the tree is SLVT. The clones are proved equal to the RTL by
sign-off's equivalence check of the layout netlist. The stage budget at SS is
30 ps for the port buffer, 60 ps for the trunk and its taps, 48 ps for a
clone with its load and 45 ps for a leaf into 32 clock pins, 183 ps in all,
against a limit of 185 ps.

At the top ``clk`` enters on the north edge on the spine's centre line. A
``BUFx16f`` root 4.3 um below the pin drives the trunk down the spine to a
pair of row drivers (``BUFx12f``) for each row of tile clock pins, each of
drives a second ``BUFx12f`` that reaches the inner tile's pin and, over the
inner tile on M6, the outer tile's pin, so that every tile clock pin is
three stages from the ``clk`` pin. The second stage clocks the tiles about
15 ps later, nearer the top's registers (see `Clock latency`_).
The root's net also feeds the band hub on the spine beside the row-0
drivers. The hub drives one tap at the centre of the top's sinks, and the
builder makes the leaf trees of the top's clock gates and plain registers
under it, with low-Vt buffers, so that it balances the gated branches
against the plain registers. The band's branch can take further stages,
which the flow adds until the mean arrival at the top's registers meets that
at the tiles' registers (tile pin plus the middle of the tile's tree, from
its timing view). With the tile's tree near 150 ps the branch takes no stage,
and the top's registers stay later than the tiles' (see `Clock latency`_).

Trunk nets at both levels take the clock rule: minimum width with one free
track on each side (0.072 um spacing on M4 and M5, 0.096 um on M6 and M7).
Twice the minimum width is not a legal width in this process, so the top's
root and row nets, which run 70 to 120 um, take 0.16 um, the next width of
the kit's table. The top's trunk and tap nets are kept to M6 and M7 and held
by dont_touch through the repairs.

Each SRAM is clocked through its own gate beside its clock pin. The gates'
clock pins are taken off the net before the tree is built, and each gate is
then hung on the top's leaf tree through a buffer chain whose length and
sizes put the SRAM's clock inside its own window: no earlier than write data,
address and enable setup at SS and read data hold at FF allow, and no later
than write data and address hold at FF and read data setup at SS allow. The
flow aims 10 ps behind the band's mean arrival. ``cfg_clk`` gets a small
tree of its own in the north strip, beside its registers.

Clock latency
~~~~~~~~~~~~~

At SS a ring output has 800 - 490 - 27 = 283 ps from the clock at its port
register (376 ps at 893 ps). The port budgets are times outside the core,
set by the neighbour core across the spine and by the core's own units, so
they keep their values at the faster grade and the time inside shrinks by
the whole 93 ps. Port budgets are counted from the mean clock arrival at the
port registers, so the core's insertion delay does not reduce that time at
sign-off. The chip must still balance the clock pins of the eight cores, and
the core's own latency adds to the chip's.

The flat budget at SS is 100 ps from the ``clk`` pin to the farthest tile
clock pin, 185 ps inside the tile and 15 ps of balance, 300 ps to every
register of the compute domain. The top's registers are meant to clock with
the tiles' registers, the mean of each within 10 ps of the other at SS and
FF. The trunk meets its share: two stages reach every tile clock pin. The
builder's leaf tree under the top's one tap is six levels deep for the top's
5,109 sinks and takes about 190 ps after the tap, against 105 ps in the
budget, so the top's registers clock later than the tiles' and the latest
ones beyond 300 ps. The second stage of each row's branch narrows the gap,
at the cost of the tile clock pin's 100 ps. Both misses are listed in the release 1.8 record, with
the trees that were tried.

.. list-table::
   :header-rows: 1

   * - quantity (SS unless named)
     - plan
     - measured
     - run
   * - tile tree, ``clk`` pin to the tile's registers
     - 185 ps
     - 134.0 to 167.2 ps; mean 148.3 ps (98 ps at FF)
     - ``make clock-tree-tile``; the tile's sign-off clocks check
   * - skew inside the tile
     - 30 ps
     - 7.4 ps (24.5 ps between register pairs with early and late derates)
     - the tile's sign-off clocks check; ``make clock-tree-tile``
   * - ``clk`` pin to the farthest tile clock pin
     - 100 ps
     - 103.9 ps at ``u_tile3`` with the late derate, 7.8 ps spread; missed
     - ``make clock-tree-top``
   * - top's registers against the tiles', mean
     - within 10 ps at SS and FF
     - +35.8 ps at SS, +17.0 ps at FF (mean of early and late); missed
     - ``make clock-tree-top``; ``make clock-skew``
   * - largest insertion delay to a compute-domain register, flat
     - 300 ps
     - TOP_INSERTION
     - ``make clock-skew``
   * - SRAM clock pins inside their windows
     - every SRAM, SS and FF, both modes
     - all eight inside, 66.3 ps from the nearest edge at SS, 40.2 ps at FF
     - ``make sram-windows``

Each SRAM's window is bounded early by write data, address and enable setup
at SS and read data hold at FF, and late by write data and address hold at
FF and read data setup at SS. The SRAM figures rest on its typical view and
are estimates.

Skew
~~~~

Skew is the spread, over every ``clk`` register of the compute domain and the
eight SRAM clock pins, of the mean of the early and the late clock arrival.
It is measured flat across the hierarchy on the routed netlists of both
levels with sign-off's extraction, in ``func`` and ``shift`` at SS and FF.
Clock gates are excluded. The limit is the specification's 100 ps. The same
check reports the mean arrival at the top's and at the tiles' registers and
their offset, the largest insertion delay and the farthest tile clock pin.

.. list-table::
   :header-rows: 1

   * - part
     - limit
     - measured at SS
     - run
   * - inside a tile
     - 30 ps
     - 7.4 ps
     - the tile's sign-off clocks check
   * - compute domain with the SRAM clock pins
     - 100 ps (the specification's)
     - SKEW_ALL
     - own skew check (``make clock-skew``)

Power grid and IR drop
----------------------

The static drop is divided between the levels. The tile may drop 1.0 % and the
top 2.0 % of the 0.7 V typical supply, 3 % together.

The tile has M1 and M2 rails along its rows and M5 straps 0.12 um wide at
5.4 um for each net, which are its supply pins. The top has its own M1 and M2
rails and M5 straps over the standard cells, and M6 straps (0.288 um at
5.4 um) over the whole die. The M6 straps join each tile's M5 supply pins and
the M5 straps that the top lays across each SRAM to reach its M4 supply
stripes. An M8 (horizontal) and M9 (vertical) mesh of 1.6 um straps at a
10.8 um pitch for each net lies under the bumps. The grid generator makes no
stacked cut from M6 straight to M8, so M7 straps (0.544 um at 5.4 um for each
net, about 20 % of M7) join M6 to M8.

The tiles are abstracts at the top, and their timing views carry no power.
The top's drop run therefore loads the M5 supply pins of each of the eight
tiles with the tile's power measured under the sustained workload, adds
4 mW for each SRAM and the top's own cells at their activity, and judges the
total within 2.0 %. Without the tile current the run would see about 40 of
128 mW and pass a grid that is too weak.

.. list-table::
   :header-rows: 1

   * - load (typical, 0.7 V)
     - power (estimate)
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

The whole sign-off runs of ``8c19f12`` measure 8.94 mW for the routed tile
under ``test=workload`` and 141.1 mW for the top with its tiles and SRAMs,
which is 202 mA per rail. The drop run uses those figures.

The bumps are 16 um pads on a 25 um checkerboard that starts at (20, 9) um,
with VDD and VSS on alternate squares, in eleven columns and nine rows. Each
rail therefore has a pad every 35.4 um along the diagonals and every 50 um
along the axes. Every M9 strap of a rail under one of its pads takes three
feed points 5 um apart. The top's power grid stage writes these points (231
for VDD, 213 for VSS), and they are given to sign-off as the supply sources in
``signoff/age_top.power.toml``, which sign-off compares with the built list.

The measured load averages 201 mA / 62,579 um2 = 3.2 uA per um2 (J). M8 and
M9 are taken at about 0.4 ohm per square, so the mesh acts as a sheet of
0.4 x 10.8 / 1.6 = 2.7 ohm per square (R). With a rail's pads 35.4 um apart
(P), the worst drop in the mesh is about J x R x P² / 2, 5.4 mV or 0.8 %.
The M7 and M6 straps and their vias down to the tile pins come on top.

.. list-table::
   :header-rows: 1

   * - part
     - estimate
     - budget
   * - M8 and M9 mesh from the feed points
     - 0.8 %
     - 1.2 %
   * - M7 and M6 straps and vias down to the tile pins
     -
     - 0.3 %
   * - top rails and M5 straps to the top's cells
     -
     - 0.5 %
   * - top, worst node
     - 1.39 % (VDD), 1.45 % (VSS), measured
     - 2.0 % (the specification's)
   * - tile, M5 pins to its cells
     - 0.24 %, measured
     - 1.0 % (the specification's)

The measured figures come from the whole sign-off runs of a clean checkout
of ``8c19f12`` (``runs/signoff.rst``), with each tile loaded by its own run's
8.94 mW and each SRAM by its estimated 4 mW, so they are estimates. A first
bump plan, with each rail's pads 50 um apart in both directions and M7 straps
at 10.8 um, read 2.77 % on VSS. A tile cell therefore sees at most 1.7 %.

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
     - 283 ps
   * - ``inj_*``, ``wgt_*``, ``res_*``
     - 357 ps
     - 416 ps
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
top register that was planned at most 250 um away: ``stall_q`` and the
broadcast registers in the spine, the drain control, ``u_rst_sync`` at the
spine's foot, and the row select registers. In the signed-off layout of
``8c19f12`` the weight broadcast registers sit at the spine's foot (mean
position x = 152.2 um, y = 65.2 um) and ``stall_q`` in the spine beside the
south row (x = 145.0 um, y = 90.5 um).

.. list-table::
   :header-rows: 1

   * - ports
     - budget (``func``)
     - left inside at SS
     - derivation
   * - ``feed_*``, ``drain_read``, ``drain_addr``, ``rst_n``
     - 370 ps (minimum 20 ps)
     - 403 ps
     - ``SDFHx1`` clock to output at SS (70 ps) and 250 um of repeated
       wire (300 ps), with that register alone at FF as the minimum
   * - ``drain_data``
     - 390 ps (minimum 0)
     - 383 ps
     - 250 um of wire (300 ps), the select (60 ps) and setup (30 ps)
   * - ``scan_in``, ``scan_out`` in ``func``
     - 223 ps
     -
     - a quarter of the 893 ps period, kept at 800 ps
   * - every port in ``shift``
     - 2.5 ns on each side
     -
     -

Paths inside the core
~~~~~~~~~~~~~~~~~~~~~

The stall goes from ``stall_q`` to every tile enable in one cycle, with no
register between. Its 300 ps of wire, 70 ps of clock to output, the clock
gate's setup, 27 ps of uncertainty and the derate leave about 360 ps of the
800 ps period. The credit path from a freed slot to the ``*_in_credit`` register
stays inside its stop column, beside the SRAMs whose writes free the slot.
The SRAM read to the feeder's read stage crosses at most 160 um of the band
and rests on the typical SRAM view, so its slack is an estimate.

The flat timing script times every path between the top and the tiles
across the hierarchy, on the routed netlists of both levels with sign-off's
extraction, and fails when a data port of the tile is in no group. The scan
ports are left out, because they carry data only in ``shift``, where
``scan_en`` is high and the chains are checked by the scan shift simulation.
The figures below are from ``make signoff`` on a clean checkout of
``8c19f12``.

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - setup at SS
     - hold at FF
     - hold at SS
     - setup at FF
   * - stall, ``stall_q`` to the tile enables
     - 16
     - +189.9 ps
     - +105.3 ps
     - +247.2 ps
     - +530.0 ps
   * - first and last flags
     - 8 each
     - +162.7 ps
     - +98.6 ps
     - +228.6 ps
     - +528.9 ps
   * - weight, broadcast registers through the planned tree
     - 1,024
     - +273.7 ps
     - +110.9 ps
     - +224.6 ps
     - +522.1 ps
   * - activation, broadcast registers to the tiles
     - 128
     - +269.9 ps
     - +71.6 ps
     - +164.8 ps
     - +578.8 ps
   * - synchronized reset into the tiles
     - 16
     - +203.0 ps
     - +120.5 ps
     - +254.3 ps
     - +529.9 ps
   * - drain read enables and address
     - 8 and 1,024
     - +118.3 ps
     - +100.3 ps
     - +217.8 ps
     - +460.6 ps
   * - drain data, tiles to the top's select
     - 1,024
     - +169.4 ps
     - +34.4 ps
     - +90.0 ps
     - +534.0 ps

Placed timing at SS must be within 5 % of the period (45 ps) before the flow
goes on to the clock tree. Hold is repaired and signed off at SS and FF, and
the tile keeps 5 ps of hold margin of its own, because flat timing reads hold
inside a block worse than the block alone. The fixed hop and credit latencies
are given in "Anglesite-AGE interface", section "Links".

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT cells stay at or below 25 % of the cells at each level and over all
levels, and LVT is not limited. The share counts logic cells only, so taps,
fillers and decaps are left out, and in the whole-design figure each tile is
counted eight times.

Synthesis maps the logic to LVT and RVT. SLVT goes only on the tile's
multiply-accumulate paths, which the release 1.5 path table names: the
gates on paths from the operand registers to the products, from the products
to both accumulator halves and the shadow bank, and around the accumulators,
where the setup slack is under 30 ps, take their SLVT twin at placement,
after the tree and on the global routes, each time ahead of the repair.
Registers and clock gates keep their threshold. Repair and the tree builder
are not offered SLVT cells at either level, and the top holds none. The
figures are from ``make signoff`` on a clean checkout of ``62c3121``.

.. list-table::
   :header-rows: 1

   * - level
     - cells counted
     - LVT
     - RVT
     - SLVT
   * - ``age_tile``
     - 14,146
     - 4,974
     - 7,870
     - 1,302 (9.2 %)
   * - ``age_top``, own logic
     - 16,760
     - 1,270
     - 15,490
     - 0
   * - whole design, eight tiles
     - 129,928
     - 41,062
     - 78,450
     - 10,416 (8.0 %)

The tile's leakage under the workload at TT is 0.014 mW with these cells,
against 0.006 mW in release 1.4.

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
* The flat timing script times every path between the top and the tiles
  across the hierarchy, for setup and hold at SS and FF, and fails when a
  data port of the tile is in no group.
* The skew script measures the skew of the compute domain as defined in
  `Skew`_.
* The Vt script counts the threshold voltages as given in
  `Threshold voltages`_.
* The scan shift simulation flushes every chain.
* A four-state simulation checks that no control output is unknown after
  reset.
* For a metal-only ECO, ``make gds-compare`` compares the two top GDS files
  layer by layer, failing on any change below M1 or any added, removed or
  moved instance, and listing each changed layer with its area. In the
  release 1.4 commit ``make base-compare`` also holds the rebuilt start to the
  released hand-off by SHA-256 (GDS and SPEF also without their dates), and
  ``make eco-patch-check`` holds the reversed copy of the checkout to the
  release's files.
* The path classes report (``make path-classes``, not a check) times each
  class of path at the tile, at the top and across the hierarchy, with the
  worst path of each class stage by stage, and ``make crosstalk`` estimates
  the coupling delta delays on both routed levels.

On the signed-off layout of ``8c19f12`` the flat timing, skew and Vt checks pass with the
figures given above, the scan shift passes through every chain of both
levels, and no control output is unknown after reset. They pass on the
release 1.1 layout of ``44df24c`` too, the scan shift with the six new flops,
and on the release 1.2 layout of ``d42c760`` (``runs/release_1.2.rst``).

RTL freeze
----------

The RTL is frozen at commit ``3e712d5``. At that commit every testbench run
passes in both simulators, coverage is 100 % of lines and branches at both
levels, the mutant bars are met at both levels and the tile's whole sign-off
run passes. After the freeze an RTL change needs a reason from a report, a
review or a failing test, given in its commit message.

Release 1.1 is an RTL change after the freeze. A flit sent into a full
in-link or a credit returned beyond eight went unseen before, and on a ring in
bring-up it lost flits or added credits without a trace. Each ring stop now
keeps a protocol-error flag, read over the register ring as ``ERROR`` bits 3
and 4 ("Anglesite-AGE interface", sections "Links" and "Registers").

Release 1.2 changes the top's RTL again, for two measurements of release 1.1
under the sustained workload: the SRAMs' clock-pin power, answered by the
SRAM clock gates (see `Shard buffers`_), and the repeaters on the drain data,
answered by the tile select by row (see `Drain`_). "Design review", rows P1
and P2, gives both cases. Neither change moves a port's behaviour by a cycle.

Release 1.3 changes the tile's RTL, for a measurement of the release 1.2
tile (``runs/tile_causes_1.2.rst``): its accumulators were clocked in 93 %
of the cycles while their high halves change in about 6 % of the rows. Each
high half now has its own clock gate (see `Data flow`_ and "Design review",
row P3). The synthesized tile is proved equal to release 1.2's tile RTL at
every port from reset.

Release 1.9 changes the register ring's frame decode, because a register-ring
reset of one core could leave that core, or the next, pairing every later
header with the wrong data byte ("Design review", row K1). A data byte is now
only the byte in the cycle after a header ("Anglesite-AGE interface", section
"Bytes and frames"), made on the routed top (see `Release 1.9 ECO`_).

Release 1.2 figures
-------------------

Release 1.2 lays both levels out from their RTL on the outlines and pins of
release 1.1. Its figures come from the whole sign-off of a clean checkout of
``d42c760`` (``runs/release_1.2.rst``), where the figures above name an
earlier run.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS, hold at SS and FF
     - +36.8, +26.0, +6.9 ps
     - +96.7, +26.3, +5.1 ps
   * - clock latency, own-register skew, port skew
     - 192, 14.3, 8.2 ps
     - 344, 32.1, 20.1 ps
   * - flat skew at SS and FF
     -
     - 57.4, 33.1 ps
   * - power under the workload (TT)
     - 8.92 mW
     - 126.7 mW with tiles and SRAMs, own share 23.4 mW (estimate)
   * - static IR drop, worst rail
     - 0.24 %
     - 1.45 % (estimate)
   * - cell area, routed utilization without fill
     - 2,329.9 um2, 58.1 %
     - 3,137.2 um2, 69.2 % with the macros
   * - synthesized, placed cells
     - 11,899, 14,063
     - 11,237, 17,071
   * - cells added by layout, spare cells with ties
     - 2,214, 144
     - 5,764, 133

The layout-side changes of the release are these. The layout tool's cures
against noise on nets into and over the tiles are off, since no limit asks
for them and they took about 8,500 cells. Hold repair at the top may use the
HB delay cells, which the stock list bars from every other repair, and the
tile keeps buffers. Output ports driven by logic get a kept buffer. Each SRAM
gate stands beside its SRAM with a ``BUFx4f`` after it, and the drain's row
registers are held to the spine. The spare islands go in at the ECO stage.

Release 1.3 figures
-------------------

Release 1.3 lays both levels out again on the outlines and pins of release
1.1. Its figures come from the whole sign-off of a clean checkout of
``7c84d34`` (``runs/release_1.3.rst``), which gave SIGNOFF PASS at both
levels.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS, hold at SS and FF
     - +25.6, +42.5, +13.8 ps
     - +104.3, +22.9, +4.6 ps
   * - clock latency, own-register skew, port skew
     - 197, 7.2, 3.4 ps
     - 353, 31.4, 20.7 ps
   * - flat skew at SS and FF
     -
     - 46.6, 34.5 ps
   * - power under the workload (TT)
     - 8.16 mW
     - 120.4 mW with tiles and SRAMs, own share 23.1 mW (estimate)
   * - static IR drop, worst rail
     - 0.21 %
     - 1.32 % (estimate)
   * - cell area, routed utilization without fill
     - 2,294.7 um2, 57.2 %
     - 3,094.2 um2, 69.1 % with the macros
   * - synthesized, placed cells
     - 12,204, 13,987
     - 11,237, 16,444
   * - cells added by layout, spare cells with ties
     - 1,798, 144
     - 5,147, 133

The layout-side changes of the release are in the tile's settings. Its scan
chains take their flops one clock net at a time (see `Scan and clock
gates`_). Setup repair keeps the synthesized logic, with no pin swaps or
rebuilt cones, and repairs to the clock with no margin of its own. The port
buffers are ``BUFx2``, and hold repair may use the HB delay cells, which now
take the place of buffer chains on the port inputs. At both levels the ECO
stage checks the scan enable tree with ``scan_en`` free, because each mode
holds it constant and hides its slew from the other repairs.

Release 1.5 grade
-----------------

Release 1.5 is the 1.25 GHz grade: ``clk`` at 800 ps, with the release 1.4
RTL, outlines, pins and testbench. Both levels are laid out anew. Only the
period of ``clk`` in ``func`` changes; the port budgets, uncertainty,
derates and the other clocks keep their values (see `Timing budgets`_), and
the crossings' bounds of one ``clk`` period follow it to 800 ps.
``func_893.sdc`` of each level holds the same constraints with ``clk`` at
893 ps, for timing the layout as a 1.12 GHz part.

The tile is synthesized from its 893 ps constraints. Built for 800 ps it took
3.5 % more area and its layout drew 9.59 mW under the workload, over the
9.40 mW goal; built for 893 ps, its multiply-accumulate paths miss 800 ps by
up to 69 ps without help, and SLVT on those paths closes them (see
`Threshold voltages`_). The tile's placement and repairs price the power of
random activity at the tile's ports, so that the setup repair at 800 ps puts
its buffers and sizes where they cost the least energy, and port buffers are
kept. The top is synthesized and laid out as in release 1.4. The register
ring's spare island has twice the logic of the other islands (see `Spare
cells`_).

.. list-table::
   :header-rows: 1

   * - figure (``make signoff`` at ``62c3121``)
     - tile
     - top
   * - setup at SS, hold at SS and FF, at 800 ps
     - +16.4, +42.8, +14.0 ps
     - +39.8, +26.7, +6.1 ps
   * - setup at SS at 893 ps (``make timing-893``)
     - +109.4 ps
     - +132.8 ps in ``clk``, +67.8 ps on a crossing bounded at 800 ps
   * - clock latency, own-register skew, port skew
     - 192, 9.7, 5.5 ps
     - 337, 29.9, 11.8 ps
   * - flat skew at SS and FF
     -
     - 46.3, 35.2 ps
   * - power under the workload (TT), energy per block
     - 9.34 mW, 15.30 nJ
     - 132.7 mW with tiles and SRAMs, own share 26.0 mW and 42.54 nJ
       (estimate)
   * - static IR drop, worst rail
     - 0.27 %
     - 1.51 % (estimate)
   * - cell area, routed utilization without fill
     - 2,305.8 um2, 57.5 %
     - 3,132.5 um2, 69.2 % with the macros
   * - synthesized, placed cells
     - 12,204, 14,146
     - 11,258, 16,760
   * - cells added by layout, of them for hold; spare cells with ties
     - 1,936, 377; 144
     - 5,484, 1,232; 149

Release 1.6 coupling
--------------------

Release 1.6 closes the 800 ps grade with coupling to switching neighbours
counted by the layout tool's estimate: its timing with each coupled
capacitance counted twice where the neighbour's switching window meets the
victim's, and every other factor neutral, on the routed layout and an
extraction with couplings by net pair. Sign-off does not count coupling and
must pass as well. The estimate must show no negative setup or hold slack in
``func`` and ``shift`` at SS and FF at either level (``make crosstalk``).

The flow counts coupling at its causes. The tile's scan chains run as short
paths (see `Scan and clock gates`_). At the top every signal net whose pins
span over 100 um, and every net into a memory or tile, has twice the spacing
on every layer, so that a bus such as the memories' write data couples less
to its neighbouring bits. The top repairs setup on its global routes with the
estimate on, and both levels repair setup and hold on the routed design with
it, in ``func``, ``shift`` and ``func`` again, after the spare islands are
placed and before fill. The estimate is ended before any database or view
is written, so the timing views are those of sign-off's model. The estimate
applies no coupling to clock nets, so its clock arrivals are the same with and
without coupling and say nothing of the clocks' own coupling.

.. list-table::
   :header-rows: 1

   * - figure (``make signoff`` at ``99246a0``)
     - tile
     - top
   * - setup at SS, hold at SS and FF, at 800 ps, sign-off
     - +44.6, +38.5, +13.7 ps
     - +50.6, +26.4, +4.4 ps
   * - with coupling: setup at SS and FF, hold at SS and FF
     - +4.9, +186.2, +26.2, +8.0 ps
     - +3.6, +144.8, +15.9, +0.5 ps
   * - largest move of a clock arrival with coupling, as the estimate reads
       it (it applies no coupling to clock nets, so this is not the clocks'
       figure)
     - 0.0 ps
     - 0.0 ps
   * - clock latency, own-register skew, port skew
     - 212, 9.1, 4.9 ps
     - 355, 26.7, 15.3 ps
   * - flat skew at SS and FF
     -
     - 37.5, 20.7 ps
   * - power under the workload (TT), energy per block
     - 9.46 mW, 15.50 nJ
     - 133.8 mW with tiles and SRAMs, own share 26.1 mW and 42.79 nJ
       (estimate)
   * - static IR drop, worst rail
     - 0.28 %
     - 1.53 % (estimate)
   * - cell area, routed utilization without fill
     - 2,320.4 um2, 57.8 %
     - 3,354.3 um2, 69.6 % with the macros
   * - SLVT share
     - 12.5 %
     - 0 %, 10.7 % over all levels
   * - cells added by layout, of them for hold; spare cells with ties
     - 1,978, 422; 144
     - 8,260, 3,424; 149

Release 1.7 coupling checks
---------------------------

Release 1.7 keeps the 800 ps grade and adds four checks of its own to the
crosstalk estimate. None of them is sign-off, and each is run on the routed
layouts of both levels.

Clock nets. The estimate applies no coupling to clock nets, so their
coupling is counted by the project's own check (``make clock-coupling``). The
clock nets are traced from each clock's source through buffers, inverters and
clock gates to the register, memory and tile clock pins, ``cfg_clk``
included. Each clock net's extraction is written again twice and read with
``read_spef -max`` and ``-min`` after the last extraction. In the late file
every neighbour whose switching window meets the net's active clock edge
counts twice and the others once. In the early file the meeting neighbours
count not at all. A neighbour of the other clock always meets. The window of
a data neighbour runs from its earliest to its latest arrival, widened by half
its slew on each side, and is compared with the clock edge's window modulo the
period. The coupled share is spread over the net's nodes in proportion to
their capacitance. Hold takes the pessimism removal on the clock path that
launch and capture share in full, since both are the same edge. Setup takes
none of its growth from coupling, since its two edges are a period apart: the
growth is taken back path by path. The bound with every neighbour counted
twice late and not at all early is reported beside the windowed figure. The
check fails where a clock net does not carry the capacitance of its file.

Crossings in ``shift``. Both clocks run at 10 ns with one waveform in
``shift``, and the estimate then compares the windows of neighbours of the
other clock as if the clocks were in step. On the nets of the register ring
and on the nets into a synchronizer those neighbours are counted as always
switching, once more late and not at all early, on top of the estimate.

Flat layout. The routed top with every tile's routed cells, wires, fill and
supply merged in at its placement and orientation is written as one DEF by
``scripts/flat_def.py`` and extracted with couplings in one session. The
session is trusted when a control without the top's fill over the tiles has
at least the pair count and coupled capacitance of both levels together, and
a register-to-register path of at least 300 ps in the west half of
``u_tile0``, timed with no coupling in that control, is within 1 ps of the
same path in the tile alone extracted with the top's M6 and M7 straps over
it at its placement (``scripts/tile_straps_def.py``). The top's fill takes
part of the tile wires' lateral coupling, and the straps cover the whole
core, so no tile path lies under none of the top's metal. The ten groups
(the nine of `Timing budgets`_ and the scan hops across the tile
boundary in ``shift``) are timed on it without coupling, with the estimate,
and with the estimate and the clock nets' coupling.

Tile port windows. The tile's sign-off constraints and its repair keep their
input budgets. Every flat arrival at a tile input, at SS and FF, in both
modes, plain and with the estimate, must lie inside the window that the
tile alone shows under its budgets, both counted from the mean clock
arrival at the tile's registers (``make flat-windows``). The windows that the
top delivers, widened only, are written to
``flow/age_tile/delivered_windows.tsv``, which only the tile's windows stage
reads: it times the tile with the estimate and those windows, cures the ends
that miss and times the tile again under its budgets.

Noise. The quiet nets are screened at both levels: the resets into and out of
their synchronizers, the ``scan_en`` trees, every clock-gate enable, the SRAM
``ce_in`` and ``we_in``, the synchronizer inputs and the clock nets between
their edges. Each neighbour's peak is the smaller of charge sharing
(coupled over total capacitance) and R x Cc over the neighbour's slew, where R
is the holding driver's resistance from its library tables and the wire
resistance up to the coupling. The peaks of all neighbours are summed with no
windows. A tile net that starts at a tile port is held by the top's driver and
wire.

The threshold is 25 % of VDD at the receiver. A receiving CMOS gate amplifies
an input disturbance only beyond its unity-gain point, which for the near-
symmetric ASAP7 inverters lies at about 40 % of VDD from either rail. From
that, 3 % of VDD is kept for the static IR drop that the locked limits allow
across both levels, 5 % for supply bounce on the holding driver's rail and 7 %
for the screen's own simplifications (a single holding resistance taken from
the delay tables, and a linear ramp for each neighbour). That leaves 25 %, at
SS and at FF.

Release 1.1 ECO
---------------

Release 1.1 changed the top alone, and was made on the routed top of release
1.0 by a functional ECO rather than by a new layout. Its commit rebuilds
release 1.0's top from a copy of the checkout with the ECO's patch taken out,
and makes the ECO on it. Release 1.2 is laid out from its RTL again, so the
release 1.1 top is rebuilt from its own commit. The stage script and its
procedures stay in the flow, and the release 1.4 ECO uses the procedures
that join a signal's nearest copy, a clock leaf and a scan chain.

The ECO stage (``flow/age_top/functional_eco.tcl``) works on the routed
database:

#. The release 1.1 RTL is synthesized with the release's settings. Its
   registers keep their names, so the fan-in cones of the new and changed
   registers (``eco/protocol_error_flags.registers``) are taken from the new
   netlist back to register outputs, macro outputs and ports.
#. The cones are built into the database. New registers are scan flops.
   A changed register keeps its place and its output, and takes the new cone
   on its data input. Gates of the old cone that drive nothing any more are
   removed.
#. A new register is placed among its own module's registers, and a new gate
   at the mean of what it connects to. Each cone input is joined to the net of
   its signal nearest the new cell, anywhere on the buffer tree behind the
   source, and a clock pin to the nearest leaf net of its clock's tree. Every
   cell of release 1.0 is locked while the new cells are legalized into free
   sites.
#. Each new flop enters the scan chain of its own clock domain just ahead of
   the nearest flop of that domain, within the 1,000-flop limit.
#. Repair is held to the new cells, the nets that they drive and the data nets
   that gained a pin. Every other cell and net is marked dont_touch for it.
#. Filler cells and metal fill are removed, the changed nets are routed
   incrementally (global, then detailed), and the release's own finish stage
   fills the layout again, checks it and writes the views.

Sign-off of release 1.1 compared the changed layout with the release 1.0
layout under ``[frozen]``: ports, pin shapes, pin order, outline, the place of every
release 1.0 cell, and the clock tree stayed as they were, save the new flops
and the removed gates, which the configuration names.

Release 1.4 ECO
---------------

Release 1.4 adds ``REVISION`` and ``ERROR`` bit 5 ("Anglesite-AGE
interface", section "Registers") to the routed top of release 1.3 by a
metal-only ECO: the change is built from the spare cells that release 1.2
placed, and only wiring, vias and fill change. The tile is release 1.3's.
The release 1.4 commit rebuilds it: there ``eco/release_1.4.patch`` (written
by ``make eco-patch``) is the difference from release 1.3 in the RTL, the
testbench and the top's sign-off configuration, ``make base-top`` applies it
in reverse to a copy of the checkout in ``build/base`` and lays out release
1.3 there, and ``make base-compare`` holds that layout to the release 1.3
hand-off. Release 1.5 lays both levels out anew, so those targets and the
``[frozen]`` table are not part of its build; the patch and the ECO stages
stay in the repository for the next metal-only change.

The change is a small patch netlist, ``eco/revision_patch.v``, mapped by hand
onto the spare masters. Addresses 5 and 6 read 0 in release 1.3 for the bits
that change, so each changed read bit (``u_cfg.out_data_q[2]``, ``[4]`` and
``[5]``) keeps its release 1.3 input and ORs the new term onto it. The new
flag is a spare ``SDFHx1``. The patch reads nets that the layout already
has (the frame decode of ``u_cfg``, the register outputs, the reset), which
``eco/revision_patch.nets`` binds by name with the function that each one
carries. Ties, and an input taken twice, make the AO22, OA22 and AOI21 spares
serve as two- and three-input gates. Synthesis of the same function with only
the spare masters allowed gave 16 gates (four AOI21, three NAND2, three NOR2,
two OAI21 and four inverters), which no island holds. The mapping takes 14
gates and two buffers: the register ring's island holds 14 logic cells and
the flop, and two gates stand in the sequencer's island in the spine, 95 um to
the south, fed through the two buffers so that no net of the design gains a
long wire.

The stage (``flow/age_top/spare_eco.tcl``) works on the routed and filled
release 1.3 database:

#. The flop is the free spare ``SDFHx1`` nearest the changed registers.
   Each gate goes to a free spare of its master. A first choice by distance is
   improved by moves and swaps that lower the summed half-perimeter of the
   patch's nets, where length on a net that the design already has counts ten
   times.
#. Spare inputs move off their island's tie nets onto the patch's nets, and
   constants onto the island's high or low tie. The data pins of the changed
   registers move onto the patch outputs. A bound net is joined at its copy
   nearest the gate, anywhere on the buffer tree behind it.
#. The flop's clock joins the nearest leaf net of the ``cfg_clk`` tree,
   with no new buffer, and the flop enters chain 39 just ahead of the nearest
   ``cfg_clk`` flop, its scan enable on the nearest net of the ``scan_en``
   tree.
#. The stage fails if any cell was added, removed, resized or moved, fillers
   included.
#. New nets are held to M2 and M3. Metal fill on M2 and M3 is removed, the
   changed nets are routed incrementally, and the wiring is checked for opens
   by metal. The finish (``spare_finish.tcl``) fills M2 and M3 again and
   leaves every other layer's fill and every filler as it was.

Nets of the design that gain a pin keep their wires, and the router joins the
new branch to the nearest point of the old wire, which lies on M4 or M5 for a
few of them. Nets that lose a pin are trimmed. Sign-off compares the result
with the release 1.3 layout under ``[frozen]``: ports, pin shapes, pin order,
outline, placement and every base layer, and the wiring, vias and fill from V6
up. ``make gds-compare`` compares the two GDS files layer by layer.

Release 1.9 ECO
---------------

Release 1.9 changes one register of the register ring, ``u_cfg.data_next``,
which now takes the header term, so that a data byte is only the byte in the
cycle after a header ("Anglesite-AGE interface", section "Bytes and frames").
The change is made on the routed top of release 1.8 by a metal-only ECO, and
the tile is release 1.8's. The top is synthesized from release 1.8's register
ring, which ``eco/cfg_frame.patch`` taken in reverse gives, and every stage up
to the cure gives release 1.8's database.

The stage (``flow/age_top/frame_eco.tcl``) runs between the cure and the
finish:

#. It finds the ``OA211`` gate ahead of ``u_cfg.data_next`` and checks that
   its inputs are ``in_valid_q`` (A1), ``data_next`` (A2), the reset (B) and
   the inverted AND of the first two (C), as synthesis made them. Any other
   shape stops the stage.
#. A2 moves to the ``in_valid_q`` net on A1, and C to the register's own
   inverted output, so the gate gives ``rst & in_valid_q & !data_next``.
#. The stage fails if any cell was added, removed, resized or moved. The
   four nets whose pins changed lose their wires and are routed again on M2
   and M3, with M1 at the pins, and the wiring is checked for router
   violations and opens.

The finish then fills and extracts the top as in release 1.8. ``make
synth-top`` makes the same change on the synthesized netlist
(``flow/age_top/frame_eco_netlist.py``, ``synth_eco.v``), which sign-off
compares with the final netlist, and sign-off proves the final netlist equal
to the RTL.
