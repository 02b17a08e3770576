Anglesite-AGE integration notes
===============================

Anglesite-AGE is the ring all-gather and INT8 matrix engine of one NPU core.
The NPU places eight copies of ``age_top`` along its ring spine, and the eight
copies work in lockstep. These notes give what the chip must provide for
that, and what it can rely on. Port behaviour is specified in "Anglesite-AGE
interface", and the floorplan and clocking in "Anglesite-AGE implementation
plan". Every figure names the run that made it. Figures that rest on the
SRAM's typical-only timing view or on its estimated 4 mW are estimates and
are marked so.

Ring connections
----------------

Each core has a ring position ``p`` from 0 to 7, written over the register
ring. Positions are taken modulo 8.

.. list-table::
   :header-rows: 1

   * - output of core ``p``
     - core
     - input
   * - ``cw_out_data``, ``cw_out_valid``
     - ``p+1``
     - ``cw_in_data``, ``cw_in_valid``
   * - ``cw_in_credit``
     - ``p-1``
     - ``cw_out_credit``
   * - ``ccw_out_data``, ``ccw_out_valid``
     - ``p-1``
     - ``ccw_in_data``, ``ccw_in_valid``
   * - ``ccw_in_credit``
     - ``p+1``
     - ``ccw_out_credit``

A link is a point-to-point wire with repeaters only. The chip must not add a
register on a data, valid or credit wire, because the hop latency and the
credit round trip are fixed (see "Anglesite-AGE interface", section "Links"),
and eight slots carry one flit per cycle only at that round trip.

Resets
------

``rst_n`` must be asserted on all eight cores together and released on one
``clk`` edge, because a credit link cannot survive a reset of one end. The
upstream core would lose the flits it sends into the reset core, and the
downstream core would later return credits for flits that the reset core no
longer counts. The release passes through each core's own synchronizer, so
two cores can still leave reset one cycle apart, which the cores allow for.

``cfg_rst_n`` may be asserted on any one core at any time. It returns that
core's registers to their defaults and drops any register-ring frame passing
through it, so the host must repeat a frame that was in flight. A frame that
the reset cuts can leave a lone byte, which every later core and the host drop,
so every core takes the repeat and each later frame as the host sent it. A job
that is running finishes on the configuration it started with, and the data
ring is not disturbed. The behaviour of both resets is given in "Anglesite-AGE
interface", section "Clocks and resets".

Register ring
-------------

The register ring is one chain. The host drives ``cfg_in`` of the first core,
each core's ``cfg_out`` drives ``cfg_in`` of the next, and ``cfg_out`` of the
eighth core returns to the host. The chain order need not follow the ring
positions.

The host sends each frame as two bytes in consecutive ``cfg_clk`` cycles, the
header first, with ``cfg_in_valid`` low for at least one cycle between two
frames, and drops a lone byte that returns from the eighth core (a header with
no byte in the next cycle). The first cycle after the first core's
register-ring release may carry a header.

The eight cores are identical and have no address of their own. A frame is
addressed by its ``hops`` field, the number of cores it must pass before its
target. The core at chain index ``k`` (0 for the first) therefore takes the
frames that the host sends with ``hops = k``. Read responses come back with
``hops`` 0. The header format and the registers are given in "Anglesite-AGE
interface", section "Register ring".

A job is set up as follows:

#. For each chain index ``k``, write ``POSITION`` with ``hops = k`` and the
   ring position of that core.
#. Write the same value of ``BLOCKS`` into every core.
#. Read back ``POSITION`` and ``STATUS`` of every core.
#. Write 1 to bit 0 of ``CONTROL`` in every core.

The data ring starts when the last core is started. Every core must run the
same sequence of jobs with the same ``BLOCKS`` since the last compute reset,
because rounds are counted across jobs. A start or a write to ``POSITION`` or
``BLOCKS`` while a core is busy is refused and sets a flag in ``ERROR``, so
the host waits until ``STATUS`` shows the core idle. Each core delays a
forwarded byte by two ``cfg_clk`` cycles.

From release 1.1, ``ERROR`` bits 3 and 4 of each core flag a ring protocol
error on its clockwise and counterclockwise links: a flit that arrived with
every slot held, or a credit that came back while the out-link already held
eight. In bring-up the host reads ``ERROR`` of every core once the compute
reset has been released for at least three ``cfg_clk`` cycles, which must read
0 in bits 3 and 4, and again after every job and whenever a job does not
finish. A set bit names the core and the direction whose upstream neighbour
broke the protocol: for bit 3 the core at ``p-1`` sent the flit or the core at
``p+1`` returned the credit, and for bit 4 the other way round. The flags
stay set through register-ring resets and writes, and only the ring-wide
compute reset clears them, so the host reads all eight cores before it resets
the ring. Results of any job that ran while a flag was set are void.

From release 1.4, address 6 of each core is ``REVISION``, which reads 0x14
and lets the host tell the register map that a core carries. Cores of
earlier releases read 0 there. ``REVISION`` names the register function, not
the speed grade: the 1.25 GHz parts of releases 1.5 and 1.6 have release
1.4's function and read 0x14 too, and the grade is the part's, told by its
marking and its timing views. ``ERROR`` bit 5 is set when a core
takes a write to a read-only or reserved address (3, 4, 6 or 7). The write
itself is dropped as before, so in bring-up the host reads ``ERROR`` after
each configuration sequence and expects bit 5 at 0. The bit is cleared by
writing 1 to it and by the register-ring reset, and a compute reset leaves
it.

Activations, weights and results
--------------------------------

For every block the activation buffer sends the core's own shard on the
inject port as 256 flits, feature 0 first, with token ``t`` in bits
``[8t+7:8t]``. A job of ``BLOCKS`` blocks takes that many shards, in block
order. The core takes inject flits only as its own rounds need them, and
``inj_ready`` holds the rest back, so the next shard can be offered at any
time.

For every block the weight buffer sends 2,048 rows on the weight port, 256
for each source position in the order 0, 4, 1, 5, 2, 6, 3, 7, with features 0
to 255 for each source. Row ``k`` of a block therefore holds the weights for
source ``s``, entry ``k / 256`` of that order (counting from 0), and feature
``k mod 256``, which is element ``256 s + (k mod 256)`` of the gathered
activation vector. Output ``o`` is in bits ``[8o+7:8o]``. Every core uses this
order, whatever its position.

Each block leaves the result port as 64 beats, in the order given in
"Anglesite-AGE interface", section "Result port". A low ``res_ready`` holds
the current beat and, once the shadow bank is needed for the next block,
stops the array. No beat is lost.

Clocks
------

Release 1.6 is the 1.25 GHz grade with coupling counted: ``clk`` runs at up
to 1.25 GHz (800 ps), and the layout also meets that period with coupling to
switching neighbours in the layout tool's estimate. Release 1.5 is the same
grade timed without coupling. Release 1.4 is the 1.12 GHz part (893 ps), and
the release 1.6 layout meets
that period as well (see `Speed grades`_). Port budgets count from the mean clock
arrival at the core's port registers, so the core's own insertion delay does
not reduce them, but it adds to the chip's clock latency. The chip's tree
must deliver ``clk`` to the eight cores' ``clk`` pins so that the two ends of
every ring link see their registers clocked together:

* For setup, the launching core's clock may arrive before the receiving
  core's, and the difference plus the link's wire delay must stay within
  207 ps at SS at 800 ps (114 ps in release 1.4, see `Port budgets`_).
* For hold, the inputs and outputs have minimum budgets of 0, so the
  receiving core's clock must not arrive later than the launching core's by
  more than the link's minimum wire delay at FF.
* The two cores' own insertion delays cancel on a link, because they are the
  same layout, except for on-chip variation, which the chip must add to its
  own skew: 5 % of each core's insertion on each end, about 29 ps at SS and
  18 ps at FF.

.. list-table::
   :header-rows: 1

   * - from the ``clk`` pin, mean arrival
     - SS
     - FF
     - run
   * - to the core's registers
     - 292.7 ps
     - 180.6 ps
     - sign-off clocks check, ``make signoff`` at ``b37872e``
   * - to the tiles' registers, flat
     - 248.6 ps
     - 165.6 ps
     - own skew check on the same run
   * - latest register, flat (late edge)
     - 333.1 ps
     -
     - own skew check on the same run
   * - skew among the core's ``clk`` registers and SRAM clock pins, flat
     - 73.4 ps
     -
     - own skew check on the same run
   * - spread of the port registers around their mean
     - 12.0 ps
     -
     - sign-off clocks check (port skew)
   * - inside a tile, from its ``clk`` pin, mean
     - 148.3 ps
     - 97.5 ps
     - the tile's sign-off clocks check

Release 1.8 builds both levels' clock trees by script. A tile's clock pin
now reaches its registers about 63 ps sooner at SS than in release 1.7, and
the core's ``clk`` pin reaches its own registers about 62 ps sooner, so the
chip's tree sees about 60 ps less latency from the core. A block that reads
the tile's timing views must take the new latency from them. The core's
port budgets are unchanged, because they count from the mean clock arrival
at the port registers.

``cfg_clk`` runs at 200 MHz and is asynchronous to ``clk``. Bytes pass from
core to core in one ``cfg_clk`` cycle, so the ``cfg_clk`` pins of the eight
cores and the host's register-ring clock must be balanced as one clock. The
core's own ``cfg_clk`` insertion is 111 ps at SS and 65 ps at FF.

In ``shift`` mode both clocks run at 10 ns.

Speed grades
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - release
     - grade
     - ``clk``
     - layout
   * - 1.4 (``6de4e7e``, repeated at ``b99d102``)
     - 1.12 GHz
     - 893 ps
     - release 1.3's, with a metal-only ECO of the top
   * - 1.5
     - 1.25 GHz, timed without coupling
     - 800 ps
     - both levels laid out anew from the release 1.4 RTL
   * - 1.6
     - 1.25 GHz, coupling counted by the layout tool's estimate
     - 800 ps
     - both levels laid out anew from the release 1.4 RTL
   * - 1.7
     - 1.25 GHz, with the clock nets' coupling, a flat check and a noise
       screen
     - 800 ps
     - release 1.6's tile; release 1.6's top with a cure stage after its
       repairs

The grades have the same function, ports, pins, pin order and outlines, so
the same LEF abstracts serve all of them and ``REVISION`` reads 0x14 in each.
The timing views of release 1.6 are those of the 800 ps grade, written by the
sign-off model without coupling. Coupling was counted by the layout tool's
estimate, not by sign-off: with it, both levels meet setup and hold at SS and
FF in both modes tile setup +4.9 ps at SS and
hold +8.0 ps at FF, top +3.6 ps and +0.5 ps, ``runs/release_1.6.rst``. A chip team that times with its own
coupling analysis should expect the slack of long nets at the top to be the
smallest. The release 1.6 GDS is a new layout at every level: every mask is
new, and no mask of release 1.4 or 1.5 can be reused. The release 1.6 layout
also meets 893 ps ``make timing-893``: tile setup +137.6 ps and hold
+13.7 ps at FF, top +143.6 ps and +4.4 ps; with coupling tile +97.9 ps, top
+27.5 ps, so it can stand as a 1.12 GHz part
too.

Release 1.7 changes the top's masks alone. Its tile is release 1.6's layout:
the tile's DEF, LEF, netlist and timing views are equal to release 1.6's, and
its GDS and SPEF differ only in their time stamps
(``runs/release_1.7/MANIFEST.tsv``). The top keeps release 1.6's placement,
clock tree and routing, and adds 437 hold delay cells, 17 noise buffers and
resized drivers, so its GDS, netlist, timing views and SPEF are new, with the
same LEF abstract. Its timing views meet +50.9 ps of setup at SS and +8.1 ps
of hold at FF without coupling, and +4.6 ps and +1.5 ps with the estimate. The
clock nets' own coupling is counted by the project's check, which finds the
top's clock arrival moving by up to 14.2 ps at SS, and ten port and SRAM ends
short of setup by up to 14.8 ps with it (``runs/release_1.7.rst``). A chip team
that times the clock with coupling should expect those ends to be the first
to miss.

Release 1.9 changes the register ring's frame rule (see `Register ring`_) and
the top's masks V1, M2, V2 and M3 alone. Its tile is release 1.8's layout.
Its top is release 1.8's with two pins of one gate moved: every cell, filler
and pin stands as before, and the router reshaped the wires of six nets of
the register ring. ``REVISION`` still reads 0x14. A host that keeps the
release 1.9 frame rule works with every release, since earlier cores take
consecutive frames as well, and only the recovery after a register-ring reset
differs.

Port budgets
------------

Budgets count from the mean clock arrival at the core's port registers.
Inputs are timed as driven by ``BUFx2_ASAP7_75t_L`` and outputs as driving
10 fF. A weaker driver or a heavier load must be timed with the hand-off
Liberty, whose arcs include no input driver.

.. list-table::
   :header-rows: 1

   * - ports
     - budget (``func``)
     - left inside the core at SS
   * - ``cw_*``, ``ccw_*``
     - 490 ps
     - 283 ps (376 ps at 893 ps)
   * - ``inj_*``, ``wgt_*``, ``res_*``
     - 357 ps
     - 416 ps (509 ps at 893 ps)
   * - ``cfg_in_*``, ``cfg_out_*``
     - 2.5 ns
     - 2,473 ps
   * - every port in ``shift``
     - 2.5 ns on each side
     - 7,473 ps

For the inject, weight and result ports the chip's partner has the whole
budget for its own register and the wire. The budgets keep their values at
the faster grade, and the time inside the core is what shrinks. On a ring
link both ends are held to 283 ps at 800 ps, which leaves
800 - 27 - 2 x 283 = 207 ps for the wire across the spine and the clock skew
between the two cores (893 - 27 - 2 x 376 = 114 ps for release 1.4). Every
functional port is registered at the pin, except ``res_ready``, so the times in the hand-off
Liberty are expected to be well inside the budgets. The Liberty views of the
signed-off top hold those times, and the chip times its links with them.

Pins
----

The wide interfaces are on the south edge, in the order and bit order of
"Anglesite-AGE interface", section "Top-level ports". The register ring,
clocks, resets and scan are on the north edge, in the order of
"Anglesite-AGE implementation plan", section "Pins". All signal pins are on
M5. The core is 286.848 by 218.16 um. On the south edge the ring groups lie
at x = 86.0 to 152.0 um and the inject, weight and result groups at
x = 154.0 to 200.8 um. The north pins lie at x = 92.424 to 194.424 um, 1 um
apart, with ``clk`` at x = 143.424 um. The exact coordinates are in the top's
LEF.

A core may be mirrored about its x axis so that it faces the spine from the
other side, which keeps the west-to-east order of the south edge. A rotation
by 180 degrees would reverse that order and must not be used.

Power
-----

The core is supplied through bumps on its M9 straps. The pads are 16 um
squares on a 25 um checkerboard whose first pad is centred at (20, 9) um, with
VDD where column plus row is even and VSS on the other squares: eleven
columns at x = 20 to 270 um and nine rows at y = 9 to 209 um. Every M9 strap
of a rail under one of its pads is a feed point, 231 points for VDD and 213
for VSS. The chip must deliver the supply at these pads, and its own drop up
to them comes on top of the core's.

.. list-table::
   :header-rows: 1

   * - figure (typical, 0.7 V, sustained workload)
     - value
     - run
   * - core power, tiles and SRAMs included
     - 120.4 mW (estimate)
     - sign-off power check, ``make signoff`` at ``7c84d34``
   * - supply current, each of VDD and VSS
     - 172 mA (estimate)
     - the power above at 0.7 V
   * - one tile
     - 8.16 mW
     - the tile's sign-off power check
   * - the top's own share (its instances, the SRAMs' Liberty power among them)
     - 23.1 mW (estimate)
     - ``make power-breakdown`` on the same run
   * - the eight SRAMs
     - 8 x 4 mW (estimate), and 12.6 mW that their Liberty view charges, most
       of it on the gated clock edges
     - the specification's figure and the sign-off power check
   * - static drop, top level, VDD and VSS (limit 2.0 %)
     - 1.27 %, 1.32 %
     - sign-off IR check
   * - static drop inside a tile (limit 1.0 %)
     - 0.21 %
     - the tile's sign-off IR check

The 3 % budget of the supply is shared as 2.0 % for the top's grid and 1.0 %
for each tile's. The top's run loads each tile's supply pins with the tile's
own measured power, and the SRAMs with their estimated 4 mW, so the drop
figures are estimates too.

Scan
----

``scan_en`` high selects ``shift``, opens every clock gate and shifts chain
``i`` from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 31 run through the
tiles, 32 to 38 through the top's ``clk`` registers and 39 through its
``cfg_clk`` registers, each with at most 1,000 flops. ``rst_n`` and
``cfg_rst_n`` must be held high while shifting. The chains are stitched in
the layout, so ``scan_out`` reads 0 in the RTL.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - inverting
   * - 0 to 31, tile ``i`` owning ``4i`` to ``4i+3``
     - 710, 710, 710 and 708 in each tile
     - no
   * - 32 to 37
     - 730 each
     - no
   * - 38
     - 726
     - no
   * - 39 (``cfg_clk``)
     - 75, with the four synchronizer flops of release 1.1 and the
       ``ERROR`` bit 5 flop of release 1.4
     - yes

The lengths and inversions are those of the scan shift simulation's chain
table for the signed-off top (``runs/release_1.9.rst``), whose run passes
through every chain. A chain
inverts when its length is odd, because each flop has only an inverted
output.

Spare cells
-----------

Each level carries islands of spare cells for metal-only changes
("Anglesite-AGE implementation plan", section "Spare cells"). Their inputs
are tied to the island's ``spare_<island>_tie_low`` and
``spare_<island>_tie_high`` cells on the nets ``spare_<island>_low`` and
``spare_<island>_high``, and their outputs are open. A change takes a spare
off its tie net and wires it in on the metal layers, and the spare flop
needs a clock from the nearest leaf of the register tree. The places below
are the lower-left corners of each island's cells in the release 1.6 layout.
Each island stands at its unit's register centroid, as in release 1.3, so
the places follow the new placement. The tile's nine islands each hold an
``SDFHx1`` and 13 gates. The top's islands hold an ``SDFHx1`` and 16 gates,
and the register ring's island 32 gates, twice the others' logic, because
the release 1.4 change used all of that island's logic but two inverters.

.. list-table::
   :header-rows: 1

   * - level
     - island
     - cells with ties
     - x, um
     - y, um
   * - tile
     - ``sw``, ``s``, ``se``
     - 16 each
     - 8.4 to 12.2, 28.9 to 31.5, 48.7 to 51.2
     - 10.5 to 12.7
   * - tile
     - ``w``, ``c``, ``e``
     - 16 each
     - 8.4 to 11.8, 29.2 to 31.3, 48.6 to 51.0
     - 33.5 to 35.6
   * - tile
     - ``nw``, ``n``, ``ne``
     - 16 each
     - 9.3 to 12.3, 28.4 to 31.5, 47.9 to 51.2
     - 56.2 to 58.9
   * - top
     - ``cw_stop``
     - 19
     - 98.6 to 101.7
     - 22.9 to 24.6
   * - top
     - ``ccw_stop``
     - 19
     - 142.6 to 146.0
     - 18.1 to 20.2
   * - top
     - ``cw_buf``, ``ccw_buf``
     - 19 each
     - 106.4 to 108.8, 177.7 to 180.7
     - 45.6 to 46.7, 48.3 to 49.7
   * - top
     - ``drain``
     - 19
     - 170.0 to 172.4
     - 55.1 to 56.2
   * - top
     - ``seq``
     - 19
     - 137.4 to 141.1
     - 96.9 to 98.8
   * - top
     - ``cfg``
     - 35
     - 135.4 to 138.6
     - 210.6 to 213.0

Every island of release 1.6 is unused.

Masks
~~~~~

Release 1.6 is a new layout at both levels, as release 1.5 was, so every
mask of the core is new. Release 1.4 changed only wiring, vias and metal fill of the top. A die of
release 1.3 becomes release 1.4 with new masks for these layers, which
``make gds-compare`` lists from the two GDS files (``runs/release_1.4.rst``):
V1, M2, V2, M3, V3, M4, V4, M5 and V5. Every layer below M1, M1 itself, and
V6 to M9 are unchanged, as are the tile's GDS and the SRAMs. The abstract,
pins and outline of the top are those of release 1.3, so the chip's own
layout and wiring need no change.

Hand-off views
--------------

``make layout`` builds both levels to GDS and timing views, the tile first,
since the top reads its views. The top's views lie in
``build/age_top/route/`` and the tile's in ``build/age_tile/route/``. The
chip needs the top's views. The tile's views are needed only for flat timing
across the hierarchy.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/age_top/route/``
     - contents
   * - layout
     - ``final.gds``
     - the top with the eight tiles merged in, and the SRAMs as black boxes
       taken from their LEF
   * - abstract
     - ``age_top.lef``
     - outline, pins, supply straps and obstructions
   * - timing
     - ``age_top_ss.lib``, ``age_top_tt.lib``, ``age_top_ff.lib``
     - SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C), written from the
       constraints without the input driver
   * - netlist
     - ``final.v``
     - the routed top, with ``age_tile`` as a module of its own
   * - parasitics
     - ``final.spef``
     - the routed top without the tiles
   * - layout database
     - ``final.def``
     - the routed top with fill
   * - constraints
     - ``constraints/age_top/`` in the repository
     - the constraints of each mode as signed off

The tile's folder holds the same views, ``age_tile.lef``,
``age_tile_ss.lib``, ``age_tile_tt.lib``, ``age_tile_ff.lib``, ``final.gds``,
``final.v``, ``final.spef`` and ``final.def``, with its constraints in
``constraints/age_tile/``. Timing that passes through an SRAM rests on its
typical view with a 10 % derate and is an estimate. The views are those of
the signed-off layout of both levels.

Hand-off folder
~~~~~~~~~~~~~~~

``make handoff`` collects the views of both levels into
``build/handoff/age_top/`` and ``build/handoff/age_tile/``. The files of the
top are listed below, and the tile's folder holds the same files named after
``age_tile``, rebuilt by ``make gds-tile`` and ``make views-tile``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner or mode
     - rebuilt by
   * - layout
     - ``age_top.gds``
     - none
     - ``make gds-top``
   * - abstract
     - ``age_top.lef``
     - none
     - ``make views-top``
   * - timing
     - ``age_top_ss.lib``, ``age_top_tt.lib``, ``age_top_ff.lib``
     - SS, TT, FF
     - ``make views-top``
   * - netlist
     - ``age_top.v``
     - none
     - ``make views-top``
   * - parasitics
     - ``age_top_ss.spef``, ``age_top_tt.spef``, ``age_top_ff.spef``
     - SS, TT, FF
     - ``make signoff``
   * - constraints
     - ``age_top_func.sdc``, ``age_top_shift.sdc``
     - ``func``, ``shift``
     - ``make handoff``

``build/handoff/MANIFEST.txt`` lists every file with its level, view, corner
or mode, size in bytes and SHA-256, and the file it was copied from.
``MANIFEST.tsv`` and ``MANIFEST.json`` hold the same in columns. Each entry
names the commit of the checkout (``git rev-parse HEAD``) and is marked dirty
when the tree has changed or untracked files. The notes at the end give the
findings of the checks below.

The parasitics are sign-off's own extraction, copied from
``build/signoff/<level>/parasitics/``. ``HANDOFF_TILE_SPEF`` and
``HANDOFF_TOP_SPEF`` can name the folder of another run. The target fails
when that folder is missing. ASAP7 has one set of extraction rules, so the
three files of a level are the same.

The constraints are written from the routed database of each level once the
tree is built, so every port delay names the register nearest the mean clock
arrival at SS and FF as its reference pin. Unlike the files in
``constraints/``, they read without the sign-off timing script. The driving
cell is given without a library, so that the file reads at every corner.
Times are in ps and capacitances in fF, the units of the ASAP7 Liberty. Each
file is read back in OpenSTA with the level's routed netlist and the Liberty
of SS, TT and FF (for the top also ``fakeram_256x64`` and the tile's view),
and any warning fails the target.

The GDS check requires a single top cell and no empty cell other than the
SRAM. At the top, ``age_tile`` must be placed with its layout and
``fakeram_256x64`` must be placed as an empty cell, and the notes give how
many of each there are (eight in the current top). The chip must merge the
SRAM's own layout.

The target fails when a view is missing or older than the level's
``final.odb``, compared by modification time. A stage is redone only when the
content of its inputs changes, so a layout run that rewrites the same
database leaves the GDS and Liberty views with their earlier dates, and the
hand-off refuses them. They are made again by removing
``stamps/gds.stamp`` or ``stamps/views_*.stamp`` in the level's folder and
running the target that rebuilds them.

``make handoff-selftest`` runs each check on a bad input, which must fail.
The inputs are a written SDC with ``drain_read`` misspelt, the repository's
own SDC, which sources the sign-off timing script, a top whose tile cell is
empty and whose SRAM is drawn, a view older than its database and a missing
sign-off folder.

Earlier releases
~~~~~~~~~~~~~~~~

The views of an earlier release are rebuilt from its commit, ``8c19f12`` for
release 1.0, ``44df24c`` for release 1.1, ``d42c760`` for release 1.2,
``7c84d34`` for release 1.3, ``b99d102`` for release 1.4, the 1.12 GHz
part, and ``93c19b7`` for release 1.5, the 1.25 GHz grade timed without
coupling:

.. code-block:: sh

   git checkout b99d102
   make signoff
   make handoff

The manifest of release 1.6 is ``runs/release_1.6/MANIFEST.tsv``, that of
release 1.5 is ``runs/release_1.5/MANIFEST.tsv``, and that
of release 1.4, built at ``b99d102``, is ``runs/release_1.4/MANIFEST.tsv``.
The manifests of the earlier releases, with the size and SHA-256 of every
file, are kept in ``runs/release_1.0/MANIFEST.tsv``,
``runs/release_1.1/MANIFEST.tsv``, ``runs/release_1.2/MANIFEST.tsv`` and
``runs/release_1.3/MANIFEST.tsv``, with the hashes of the release 1.3 GDS and
SPEF files without their dates in ``runs/release_1.3/normalized.sha256``. The
checkout of release 1.4 also rebuilds the release 1.3 top in ``build/base``,
as the start of its ECO. Releases 1.2 to 1.6 keep release 1.1's
outlines and pins, and the tile abstract of release 1.3 is byte-equal to
release 1.2's: ``make pin-compare`` holds each level's abstract to the outline and
signal pin shapes of release 1.1, whose tables in ``runs/release_1.1/`` were
written by ``scripts/lef_pins.py`` from that release's hand-off abstracts.
