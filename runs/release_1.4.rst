Release 1.4: REVISION and ERROR bit 5 by a metal-only ECO
==========================================================

Release 1.4 adds two functions to the register ring ("Anglesite-AGE
interface", section "Registers"): address 6 reads ``REVISION`` (0x14), and
``ERROR`` bit 5 flags a write that a core takes to a read-only or reserved
address (3, 4, 6 or 7). Software could not tell a core's release, and such a
write was dropped without a trace, so a driver fault of that kind was silent
in bring-up (review row E2). The change was made on the routed and filled
release 1.3 top from the spare cells placed there in release 1.2, so that a
re-spin needs only metal and via masks. The tile is release 1.3's. The method
is in "Anglesite-AGE implementation plan", section "Release 1.4 ECO".

The runs
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``6de4e7e`` with an empty build folder. It laid out the tile, rebuilt the
release 1.3 top in ``build/base`` from the reversed ``eco/release_1.4.patch``,
synthesized the release 1.4 top, made the ECO and its finish, GDS and views,
and ran the whole sign-off on the tile and then on the changed top with four
jobs. The run took 53 minutes, most of it the two sign-off runs. Both levels
give SIGNOFF PASS::

    SIGNOFF PASS age_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  frozen       12 of 12 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  rtl          6 of 6 items passed, 279 s
    PASS  faults       13 of 13 items passed, 307 s
    PASS  drc          3 of 3 items passed, 1487 s
            note: the deck ran on 128 of the die's 638 windows; --seed draws others
    SIGNOFF PASS age_top: 32 passed; not applicable: antenna, record

The own checks of that run passed except three: ``make repair-buffers`` and
``make power-breakdown`` found 14 cells of the top named after the release 1.3
synthesis, which they looked up in the release 1.4 netlist, and ``make
base-compare`` could not write its log into a folder that did not exist.
``a8b37b4`` points both counts at the release 1.3 netlist that the layout was
made from and makes the folder. The three then passed in the same build after
that commit was pulled, which changes no built file: 5,147 cells added by
layout at the top (limit 9,000), the own power of the top 23.071 mW, the
tile 8.162 mW, and the base comparison below.

``make signoff`` and ``make handoff`` then ran again on a clean checkout of
``b99d102``, which holds the recorded ``runs/signoff.csv``. That run is
described under `Repeat and hand-off`_.

The ECO
-------

The patch (``eco/revision_patch.v``) is 14 gates and two buffers of the spare
masters, and the flag is a spare ``SDFHx1``. Synthesis of the same function
with only the spare masters allowed gave 16 gates, four of them AOI21, three
NAND2 and three NOR2, against two of each in an island, so the mapping was
made by hand and the sign-off's equivalence check proves it. Ties make an
AO22 an OR of an AND and one input, an OA22 with one input taken twice an OR
of two inputs and an AND, and an AOI21 a NAND2. The stage's report
(``build/age_top/eco/reports/spare_eco.rpt``)::

    patch revision_patch.v: 16 gates
    flop SDFHx1_ASAP7_75t_R                 spare_cfg_0            (141.67, 211.28) um
    gate u_keep               OAI21x1_ASAP7_75t_R    spare_seq_16           (141.91, 117.05) um
    gate u_high_not_1_or_5    NOR2x1_ASAP7_75t_R     spare_seq_10           (140.67, 116.78) um
    flop clock clknet_leaf_1_cfg_clk
    scan spare_cfg_0 ahead of u_cfg.blocks\[3\]$_DFFE_PP_, chain of 75
    flop scan enable net1
    cells added 0, removed 0, resized 0, moved 0
    new nets 17
    fill shapes removed on M2 M3: 114901
    router violations 0
    wiring faults 0

.. list-table:: spares used and left
   :header-rows: 1

   * - island
     - used
     - left
   * - ``cfg``
     - ``SDFHx1``, ``INVx1`` 2, ``BUFx2``, ``BUFx4``, ``NAND2x1`` 2,
       ``NOR2x1`` 2, ``AO22x1``, ``OA22x2``, ``AOI21x1`` 2, ``OAI21x1`` 2
     - ``INVx2`` 2
   * - ``seq``
     - ``NOR2x1``, ``OAI21x1``
     - 15: ``SDFHx1``, ``INVx1`` 2, ``INVx2`` 2, ``BUFx2``, ``BUFx4``,
       ``NAND2x1`` 2, ``NOR2x1``, ``AO22x1``, ``OA22x2``, ``AOI21x1`` 2,
       ``OAI21x1``
   * - ``cw_stop``, ``ccw_stop``, ``cw_buf``, ``ccw_buf``, ``drain``
     - none
     - 17 each, the full mix
   * - tile islands
     - none
     - 126 cells, the full mix

The register ring's island is now empty but for two inverters, so a further
change of the register ring has to reach the sequencer's island 95 um to the
south, as two gates of this one did. The next layout should give the ``cfg``
island about twice the logic cells of the others, since the register ring is
the part of the top that software sees and the likeliest to change.

The flop's clock joined the leaf net ``clknet_leaf_1_cfg_clk`` with no new
buffer, and the flop entered chain 39 ahead of ``u_cfg.blocks[3]``, which now
holds 75 flops and inverts (``make scan-shift``: 40 chains pass, chain 39 with
75 flops). No delay was needed: the new paths are in ``cfg_clk`` (5 ns), and
setup and hold in both modes are as before (table below).

``runs/age_top_eco_1.4.png`` marks the used spares (the flop cyan, the gates
and buffers yellow) and draws the nets whose pins changed in red: the two
islands and the five nets between them along the spine.

.. image:: age_top_eco_1.4.png
   :width: 480
   :alt: release 1.4 top with the used spares and the rewired nets marked

Frozen figures and layers
-------------------------

Sign-off's ``[frozen]`` check compared the final DEF with the rebuilt
release 1.3 DEF, keeping ports, pin shapes, pin order, outline, placement and
base layers, and the wiring, vias and fill of V6, M7, V7, M8, V8 and M9. All
12 items passed with no ``except`` entry: ``cells_added`` 0,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted``
38. The stage itself counts 37 nets whose pins changed, 17 of them new.

``make gds-compare`` (``build/own/gds_compare.rpt``) XORed the two top GDS
files layer by layer::

    changed     20/0    M2 drawing             metal   xor 1.1537 um2 in 268 polygons, 0 texts
    changed     21/0    V1 drawing             metal   xor 0.0224 um2 in 69 polygons, 0 texts
    changed     25/0    V2 drawing             metal   xor 0.0567 um2 in 175 polygons, 0 texts
    changed     30/0    M3 drawing             metal   xor 63.8717 um2 in 900 polygons, 0 texts
    changed     35/0    V3 drawing             metal   xor 0.0095 um2 in 22 polygons, 0 texts
    changed     40/0    M4 drawing             metal   xor 0.3568 um2 in 13 polygons, 0 texts
    changed     45/0    V4 drawing             metal   xor 0.0029 um2 in 5 polygons, 0 texts
    changed     50/0    M5 drawing             metal   xor 0.1024 um2 in 3 polygons, 0 texts
    changed     55/0    V5 drawing             metal   xor 0.0008 um2 in 1 polygons, 0 texts
    unchanged instances of age_top: 88430 placed before and 88430 after (0 moved, 0 removed, 0 added), 252939 routed vias before and 253077 after
    gds-compare: PASS 43 layers, base layers and 88430 placed instances unchanged, 9 metal or outline layers changed

Every layer below M1, M1 itself, M6 to M9, V6 to V8, the pin and label
layers, SDT, LVT and the boundary are unchanged. The M3 area is mostly fill:
M2 and M3 were filled again around the new wires. ``make
gds-compare-selftest`` moved one ``SDFHx1`` of the release 1.3 GDS by a
placement site, and the check failed on 14 base layers and named the cell.

The new nets stayed on M2 and M3. Layers M4 and M5, with V3 to V5, changed
because the router joined nine of the design's nets that gained a pin to
their old wires at the nearest point, which lay on M4 or M5 for some of them
(``_08630_``, ``_08670_`` and the reset copy ``net425`` among them), and
trimmed the old branch of the island's low tie net on M4. Holding those nets
to M2 and M3 as well made the router route them anew in whole, which removed
their old M4 to M6 wiring instead (a trial on the same start). Keeping their
wires and joining the new pins on M2 and M3 would need the new branches
routed as nets of their own, each ending on a pin of the old net, and spliced
into the old wiring afterwards; that was not done, so the re-spin costs nine
masks where four (V1, M2, V2, M3) would have carried the change.

The base
--------

The rebuilt release 1.3 top is the one released. ``make base-compare``
(``build/own/base_compare.rpt``), against ``runs/release_1.3/MANIFEST.tsv``
and, for GDS and SPEF, against ``runs/release_1.3/normalized.sha256``::

    age_top/age_top.v: equal, sha256 bcef33d8208a107c49dd5829345c4845c5296d0d9a572905c30ddec78983b919
    age_top/age_top.gds: equal but for the dates of its library and structures, sha256 without them 8d40b8b47f90...
    age_top/age_top_ss.spef: equal but for the *DATE line, sha256 without them 195f3afc74a4...
    age_tile/age_tile.v: equal, sha256 5602803068be870215722837d56fd99ffa837d352906f9482a25c2e2275017d2
    age_tile/age_tile.lef: equal, sha256 54be08868044c4cf9ab958c86e5d9b2f480fc4d8e216830aa1dcb7f97b52301a
    age_tile/age_tile.gds: equal but for the dates of its library and structures, sha256 without them e7bb7b0b7451...
    age_tile/age_tile_ss.spef: equal but for the *DATE line, sha256 without them 58c2b59b0bf2...
    base comparison: PASS, 11 of 11 views as released

A GDS carries the time it was written in its library and structure records,
and a SPEF the time of its extraction, so their full hashes differ from the
manifest's, and the rest of each file is the same. The normalized hashes of
release 1.3 were written by ``scripts/compare_base.py normalize`` from the
hand-off of its sign-off run. The comparison was seen to fail when given the
top's GDS in place of the tile's. The routed DEF of the base was byte-equal
to the release 1.3 build's in an earlier build of the same flow. ``make
eco-patch-check`` compared the 114 paths of the RTL, testbench, tests, design
files and top configuration in the reversed copy with commit ``7c84d34``, and
none differs. The tile's views are those of release 1.3 too: every figure of
its sign-off but the simulation time equals the release 1.3 run's.

Testbench
---------

Only the four files of the register-ring tests and their models changed
(``tb/age_tb.sv``, ``age_tb_pkg.sv``, ``age_tb_cfg_host.sv``,
``age_tb_cfg_node.sv``); the lock check holds every other testbench file to
release 1.3. The bench keeps its twelve runs.

Changed, in ``+test=busy_writes``, and nothing else:

* address 6 read 0, now ``REVISION`` 0x14;
* ``ERROR`` after the writes to addresses 6 and 7 read 0, now 0x20 (bit 5).

On the unchanged bench with the release 1.4 RTL these two failed, in both
simulators, and every other run passed.

Added:

* ``+test=cfg_chain``: ``REVISION`` read at both nodes; writes to 3, 4, 6 and
  7 for the second node leave the first node's ``ERROR`` 0 and its
  ``POSITION``, ``BLOCKS`` and ``REVISION`` as they were, and set the second
  node's bit 5; a write passed beyond the chain, a reserved frame to address 7
  and a read response leave the first node's ``ERROR`` 0.
* ``+test=busy_writes``: a write to each of 3, 4, 6 and 7, alone, sets bit 5
  with all seven other registers read back unchanged; writes to 0, 1, 2 and 5
  leave it clear; write 1 to bit 5 clears it and leaves bits 0 and 1, writing
  1 to bits 0 to 2 leaves bit 5; bit 5 with bits 0, 1 and 2, in a job and
  idle.
* ``+test=reset_compute``: bit 5 set before each compute reset reads 1 after
  it.
* ``+test=reset_cfg``: bit 5 set before the register-ring reset reads 0 after
  it, and the writes to read-only addresses that the host sends while
  ``cfg_rst_n`` is low (at least four) leave it 0.
* ``+test=protocol_errors``: bit 5 with bit 3 and with bit 4, and with bits
  0 to 3 at once.

Nothing was removed or narrowed. Sign-off's bench passes all twelve runs with
100 % of lines (362) and branches (158), and ``make test`` passes in both
simulators. Sign-off's mutants (30 of 30, 20 of 20) fell on the new logic in
none of three draws, so six faults of the new logic were added to the faults
check (13 of 13 caught), out of 21 such changes that the bench caught in the
second simulator while it was written. The two earlier faults that read
``ERROR`` were rewritten for the release 1.4 read.

Before and after
----------------

Release 1.3 is the recorded run of ``7c84d34`` (``runs/release_1.3.rst``),
release 1.4 the recorded run of ``6de4e7e``. Power and IR drop rest on the
SRAMs' estimated 4 mW each and are estimates.

.. list-table:: top
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - setup func SS, TT, FF
     - +104.3, +213.5, +252.3 ps
     - +104.3, +213.5, +252.3 ps
   * - hold func SS, TT, FF
     - +22.9, +10.3, +4.6 ps
     - +22.9, +10.3, +4.6 ps
   * - setup shift SS, TT, FF
     - +158.1, +401.5, +536.7 ps
     - +158.1, +401.5, +536.7 ps
   * - hold shift SS, TT, FF
     - +22.9, +10.3, +4.6 ps
     - +22.9, +10.3, +4.6 ps
   * - total power, the top's own (TT, workload)
     - 120.366, 23.070 mW
     - 120.367, 23.071 mW
   * - static IR drop, worst rail
     - 1.32 %
     - 1.32 %
   * - wire length, of it M2, M3, M4, M5
     - 358,913 um; 33,498, 53,953, 63,011, 53,768
     - 359,647 um; 33,526, 54,642, 63,023, 53,773
   * - vias
     - 195,099
     - 195,237
   * - wire capacitance
     - 54.19 pF
     - 54.27 pF
   * - placed cells, cell area
     - 16,444, 3,094.2 um2
     - 16,444, 3,094.2 um2
   * - synthesized cells (release's own RTL), registers
     - 11,237, 5,187
     - 11,252, 5,188
   * - timed endpoints
     - 25,394
     - 25,398
   * - clock skew, port skew, latency (SS)
     - 31.4, 20.7, 353.2 ps
     - 31.4, 20.7, 353.2 ps
   * - sign-off DRC, router violations
     - 0, 0
     - 0, 0

Hold at FF moves from +4.565 to +4.630 ps and at SS from +22.87 to +22.93 ps
on the re-extracted wiring, and the worst setup slack is the same path. The
flat timing (worst setup and hold in all nine groups), skew 46.6 ps at SS and
34.5 ps at FF, Vt mix, x-check (48 outputs), routed floorplan and pin-compare
(both outlines, 290 tile and 1,013 top pin shapes equal to release 1.1)
pass on the release 1.4 run as on release 1.3's.

Repeat and hand-off
-------------------

``make signoff`` (without ``--record``) ran on a clean checkout of
``b99d102``, which holds the recorded ``runs/signoff.csv`` and the fixes of
``a8b37b4``, and ``make handoff`` after it in the same build. It passed as a
whole, own checks included, and the record check held every main figure to
``runs/signoff.csv``::

    SIGNOFF PASS age_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS age_top: 33 passed; not applicable: antenna
    base comparison: PASS, 11 of 11 views as released
    gds-compare: PASS 43 layers, base layers and 88430 placed instances unchanged, 9 metal or outline layers changed

The ECO's final DEF was byte-equal to the recorded run's, and the GDS
comparison gave the same lines. ``runs/release_1.4/`` keeps the hand-off
manifest that ``make handoff`` wrote (22 files, commit ``b99d102``, tree
clean), the ECO stage's report, and the base and GDS comparisons of this run.
The top's LEF is byte-equal to release 1.3's, as are the tile's LEF,
netlist and timing views; the tile's GDS and SPEF differ from release 1.3's
only in their dates (base comparison above).

Not checked
-----------

* The sign-off DRC deck covers 128 of the die's 638 windows; the windows that
  hold the ECO's wires may not be among them. The router's own check and the
  layout tool's wiring check found no fault on the whole die.
* The ECO's hand mapping rests on sign-off's equivalence and netlist checks,
  and on the bench's runs on the netlist; the bound nets' functions in
  ``eco/revision_patch.nets`` are not checked by a script of their own.
* Crosstalk on the long new nets along the spine is not analysed.
