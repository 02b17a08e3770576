Release 1.7: coupling on the clocks, across the hierarchy and as noise
======================================================================

Release 1.7 keeps the 1.25 GHz grade of release 1.6: ``clk`` at 800 ps,
release 1.4's function (``REVISION`` 0x14), release 1.6's SDC, testbench,
locked limits, outlines, pins, pin order, tile placement and south-edge
order. It adds four checks of the project's own (see "Release 1.7 coupling
checks" in the plan document): the clock nets with their coupling by
switching window, one flat layout of both levels extracted with couplings in
one session and timed with them, the scan hops across the tile boundary as a
tenth flat group, and a noise screen of the quiet nets. Coupling is still
counted by the layout tool's estimate and the project's screen, not by
sign-off.

Every check ran first on release 1.6's routed layouts
(``runs/release_1.7/before/``). The tile was not laid out again. The top took
a cure stage after its repairs (``flow/common/cure.tcl``), so its masks are
new and every stage before the cure is release 1.6's.

Misses on the release 1.6 layouts
---------------------------------

Clock nets with coupling
~~~~~~~~~~~~~~~~~~~~~~~~

The estimate applies no coupling to clock nets. ``make clock-coupling``
traces the clock nets (245 in the tile, 626 at the top with ``cfg_clk``),
counts each neighbour twice late and not at all early where its switching
window meets the active edge at the net, once otherwise, and always where it
belongs to the other clock, and reads the clock nets' extraction again
``-max`` and ``-min``. The data nets keep the estimate. The bound counts every
neighbour twice and zero.

.. list-table:: windowed, release 1.6 layouts (ps)
   :header-rows: 1

   * - level, corner, mode
     - late / early move, sinks over 6 ps
     - setup, hold with it
     - bound: move, setup, hold
   * - tile SS func
     - 4.1 / 4.0, 0
     - +2.1, +22.8
     - 28.0, -41.7, -15.8
   * - tile SS shift
     - 4.9 / 4.7, 0
     - +7,071.2, +4.3
     - 28.0, +7,036.1, -35.8
   * - tile FF func
     - 1.7 / 1.6, 0
     - +184.9, +6.5
     - 14.1, +164.2, -13.0
   * - tile FF shift
     - 2.2 / 2.1, 0
     - +7,251.9, **-0.3** (one end, ``input_wgt[74]`` D from its port)
     - 14.1, +7,234.2, -20.7
   * - top SS func
     - **14.5 / 14.0, 5,128**
     - **-16.0** (12 ends), **-0.7**
     - 78.3, -139.6, -95.9
   * - top SS shift
     - **11.7 / 11.2, 1,762**
     - +45.5, +4.2
     - 78.3, +41.6, -91.9
   * - top FF func
     - 3.9 / 3.7, 0
     - +139.2, **-5.0** (306 ends)
     - 39.5, +82.2, -59.1
   * - top FF shift
     - 3.9 / 3.7, 0
     - **-5.0** (313 ends)
     -

The top's 626 clock nets carry 2,316.6 fF, 54.4 % of it coupled, and 442.1 fF
of that meets the clock edge: 311.2 fF from data nets, 118.3 fF from other
nets of the same clock and 12.6 fF from ``cfg_clk`` nets. On the worst path
(``u_feeder.read_wgt_q[73]``) the late move builds up as 2.2 ps on the port
net, 6.0 ps by the clock gate's input over five trunk stages, 4.1 ps on the
``ICGx1`` stage, and 4.4 ps on the two buffers behind it. Setup misses at SS
are port paths (``res_ready`` into ``u_drain``, ``ccw_in_valid``,
``ccw_out_credit``), the ring outputs from ``u_rst_sync.stage2_q`` and three
SRAM write-data bits. At FF the hold misses are the ring stops' scan hops and
the SRAM write data, whose hold repair kept no margin.

Flat timing
~~~~~~~~~~~

``scripts/flat_def.py`` writes the routed top with every tile's cells, wires,
fill and supply merged in at its placement and orientation (339,620
instances, 145,684 nets, 2,280 nets joined over 2,320 tile pins), and the flat
nets equal both levels' netlists pin for pin. One session extracts it in 18 s
and 1.8 GB, and times it in under a minute and 3.2 GB a corner.

.. list-table:: flat session against the levels
   :header-rows: 1

   * - figure
     - flat
     - levels (top + 8 tiles)
   * - coupling pairs
     - 8,767,159 (+1.6 %)
     - 8,625,289
   * - coupled capacitance
     - 97,496.7 fF (-0.30 %); 98,351.4 fF (+0.57 %) without the top's fill
       over the tiles
     - 97,789.8 fF
   * - tile-internal path in ``u_tile0`` at SS, with / without coupling
     - 707.7 / 638.2 ps
     - 693.5 / 636.1 ps (tile alone)
   * - the same at FF
     - 399.7 / 373.5 ps
     - 397.1 / 372.8 ps

The trust rule of the plan is missed as written. The top's fill on M6 and M7
over the tiles takes part of the lateral coupling between the tiles' own
wires, which the control without that fill shows. The reference path differs
by 2.1 ps without coupling, from the top's metal over the tile, and by 14.2 ps
with it, because the estimate's windows in the flat design differ from the
tile's own: in the tile alone the nets driven from ports switch at the SDC's
input delays, in the flat layout at the real arrivals from the feeder. The
flat layout is the one with every coupling, so its figures stand, with the
rule listed open. The reference path is timed with the layout tool's term for
gate inputs that switch together turned off at both levels, since that term
too goes by each session's windows.

The top's estimate also applies no coupling to a net that a tile drives (a
net driven by ``u_tile6/drain_data[109]`` read 3.7 ps with and without
coupling), so only the flat layout saw the drain data. On release 1.6 the ten
groups passed but drain data setup at SS: -0.2 ps with the data estimate and
-19.1 ps with the clock nets' coupling (two ends). The tile's ``INVx2`` output
stage went from 72.8 to 141.0 ps with coupling and the top's first buffer,
a ``BUFx2``, from 97.9 to 162.0 ps.

Noise
~~~~~

The screen found 51 victims over 25 % of VDD at the top (SS and FF) and 6 in
the tile: clock-gate enables driven by x1 gates with 55 to 78 % of their
load coupled (26 at the top, 5 in the tile), the ``scan_en`` trees behind
``BUFx3`` on long wires (12 and 1), the resets after and before their
synchronizers (10 and 2 at the top), and one top clock net at SS, four at FF.
The SRAM enables (worst 23.1 %) and the synchronizer inputs (2.7 %) pass.

How the estimate treats the other clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the top at SS, victims in ``clk`` with 2 to 2.6 fF to ``cfg_clk`` nets were
timed with the estimate while ``cfg_clk`` was moved by 1.3 ns, redefined at
800 ps in step with ``clk``, and with those neighbours held constant. In
``func`` a move of 1.3 ns changed nothing, while the clock in step or the
neighbours held quiet took ``wgt_tree_55_root_net`` from 27.8 to 27.4 ps: the
estimate counts them whatever their phase. In ``shift``, where both clocks
have one waveform, holding them quiet changed nothing (26.4 ps): the estimate
compares their windows as if the clocks were in step. The clock coupling check
therefore counts them as always switching, in ``shift``, on the 313 register
ring and synchronizer input nets. The top's worst ``shift`` setup, the ring
crossing from ``u_cfg.bank_blocks[0]`` to ``u_seq.job_end_round[11]``, went
from +67.0 to +45.5 ps with it.

Cures
-----

The tile's misses are one hold end at FF in ``shift`` (-0.3 ps, a port path
that the flat layout meets) and six noise victims. Each cure of them would
change the tile's timing views, and the make flow then lays the top out again
from its clock tree. In the trial that did so (the tile's drain outputs at
``INVx4``), the new top missed setup with the clock nets' coupling at 277
ends after the setup cure below, against 12 on release 1.6's top, and a cure
trial with pads and noise cures in both levels failed the top's crosstalk
check at FF hold (-1.2 ps) from that respin alone. The tile therefore stays
as release 1.6 laid it out, and its misses stay listed.

The top's cure stage runs after the repairs, in one session a corner, twice:

#. The FF session finds the hold ends below +0.5 ps with the clock nets'
   coupling in both modes, as the check finds them, and picks the smallest
   delay cell that covers each deficit and 1.5 ps.
#. The SS session pads those ends and its own at the end pins, and keeps a pad
   only where SS setup keeps 10 ps beyond its delay (40 ps at SRAM and tile
   inputs, which take a ``BUFx2``). It then applies the noise cures of
   ``flow/age_top/noise_cures.tsv``, chosen by ``make noise-cures-top`` from
   release 1.6's screen as the cheapest larger driver or buffer that brings
   each victim under 22 % (else 25 %) at both corners, and makes the first
   buffer after each tile drain pin a ``BUFx4f`` in LVT.
#. The new and resized cells are legalized with the rest locked, the touched
   nets routed again, and the second run pads what the new wires moved.

The first run padded 432 ends (429 ``HB1xp67``, 3 ``BUFx2``), left 5 whose
setup could not pay, cured 39 victims (3.7 um2) and resized 374 drain
buffers. The second run padded what the new wires moved, and refused nine
SRAM write-data ends whose setup at SS was 28 to 76 ps against pads of 38 to
46 ps.

Trials that were not kept, each on a routed top timed by the clock coupling
check:

.. list-table::
   :header-rows: 1

   * - trial
     - clock move at SS, sinks over 6 ps
     - other figures
   * - release 1.6 top
     - 14.5 ps, 5,128
     - setup -16.0 ps, FF hold -5.0 ps
   * - every ``ICGx1`` at the top as ``ICGx3``, timed in place
     - 13.1 ps, 5,117
     - setup -35.3 ps, the tree's balance lost
   * - three times the spacing on all 604 clock nets, clock routing on M6
       and M7 only, laid out again
     - 10.6 ps, 4,678
     - clock nets 59.3 % coupled (54.4 %), meeting capacitance 441.0 fF
       (442.1 fF): the coupling is to the layers above and below; setup
       -31.1 ps, FF hold -6.4 ps
   * - clock buffers ``BUFx8`` and ``BUFx12f`` only, clock gates ``ICGx3``,
       laid out again
     - 17.8 ps, 5,138
     - setup -31.7 ps, FF hold -5.7 ps
   * - setup cure at SS: the worst path of each end that misses takes a
       faster threshold or the next drive (13 swaps)
     - 14.5 ps, 5,128
     - after the route 8 ends, worst -16.2 ps, against 10 ends and -14.8 ps
       without it; crosstalk setup at SS +2.7 ps
   * - the tile's drain outputs at ``INVx4``, tile and top laid out again
     - 13.0 ps flat, 4,258
     - flat drain setup +63.7 ps, tile 58 % utilized; the new top missed
       setup with the clock's coupling at 277 ends
   * - the top's first drain buffers at ``BUFx4f`` LVT, timed flat in place
     - -
     - flat drain setup +4.6 ps at SS with the clock's coupling (kept)

The 6 ps clock target is missed after the three clock trials. Its cause is
the top's tree itself: 355 to 400 ps of latency over eight to ten stages on
nets 54 % coupled, where the trunk alone moves 6.0 ps before the first clock
gate. Spacing cannot take the coupling to the layers above and below, and
stronger cells moved more. No target was relaxed.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``c8a41a0``
rebuilt both levels from the RTL in 78 minutes. The tile's DEF equals the one
of release 1.6 byte for byte, and its GDS differs only in its timestamps
(``make gds-compare``: 32 layers, every base layer and all 30,986 placed
instances unchanged, no metal or outline layer changed).

.. code-block:: text

   SIGNOFF PASS age_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS age_top: 31 passed; not applicable: frozen, antenna, record
   PASS crosstalk age_top ss: setup 42.7 -> 4.6 ps, hold 28.2 -> 23.1 ps, 0 paths miss with coupling
   PASS crosstalk age_top ff: setup 158.4 -> 144.9 ps, hold 7.6 -> 1.5 ps, 0 paths miss with coupling

Every own check of release 1.6 passed on that run (flat timing, skew 38.1 ps
at SS and 20.6 ps at FF, Vt mix, routed floorplan, pin order, pin-compare,
scan shift, x-check, views-compare, the crosstalk check at 800 and 893 ps),
except the repair and power breakdowns, which stopped on the cure stage's
cell names, which they did not yet know. With those names added
(``c9cad32``) both passed on the same build: 8,714 cells added by layout at
the top (goal 9,000), of them 437 hold pads and 17 noise buffers, and the
top's own power 26.143 mW. The release 1.7 checks failed as listed below;
``make signoff`` ends with an error for them.

Release 1.6 against release 1.7
-------------------------------

.. list-table:: timing with the clock nets' coupling, windowed (ps)
   :header-rows: 1

   * - run
     - release 1.6: move late, sinks over 6 ps, setup, hold
     - release 1.7
   * - tile SS func / shift
     - 4.1, 0, +2.1, +22.8 / 4.9, 0, +7,071.2, +4.3
     - unchanged (tile not laid out again)
   * - tile FF func / shift
     - 1.7, 0, +184.9, +6.5 / 2.2, 0, +7,251.9, -0.3
     - unchanged
   * - top SS func
     - 14.5, 5,128, -16.0 (12 ends), -0.7
     - 14.2, 5,128, -14.8 (10 ends), +12.1
   * - top SS shift
     - 11.7, 1,762, +45.5, +4.2
     - 11.5, 1,791, +46.4, +12.9
   * - top FF func
     - 3.9, 0, +139.2, -5.0 (306 ends)
     - 3.9, 0, +139.3, -1.9 (26 ends)
   * - top FF shift
     - 3.9, 0, +381.1, -5.0 (313 ends)
     - 3.9, 0, +382.5, -1.9 (26 ends)
   * - bound, top SS func: move, setup, hold
     - 78.3, -139.6, -95.9
     - 78.3, -142.4, -86.0

.. list-table:: flat groups with the data estimate and the clock nets' coupling (ps)
   :header-rows: 1

   * - group
     - release 1.6
     - release 1.7
   * - drain data setup SS
     - -19.1 (2 ends)
     - +7.9
   * - drain data hold SS / FF
     - +24.5 / +6.9
     - +25.1 / +6.6
   * - the eight other groups, setup SS, hold SS and FF
     - at least +47.7 setup (address), +23.9 hold (address, FF)
     - at least +46.7 setup (address), +23.8 hold (address, FF); reset and
       read setup rose by about 50 ps (``after/flat_*.rpt``)
   * - scan hops across the boundary, ``shift``: ``scan_in``, ``scan_out``,
       ``scan_en`` hold SS / FF
     - +46.5 / +8.1, +66.4 / +13.0, +105.0 / +45.3
     - +46.1 / +6.5, +65.9 / +11.3, +104.2 / +43.5
   * - clock move flat, SS / FF; compute skew without and with coupling, SS
     - 15.6 ps (13,813 sinks) / 3.9 ps; 33.3 and 33.4 ps
     - 15.9 ps (13,714 sinks) / 3.9 ps; 33.4 and 33.5 ps
   * - register ends inside the tiles, setup SS / hold FF
     - -58.1 / -2.5
     - -57.7 / -2.5

All ten groups are met on the release 1.7 layouts, on a session whose trust
rule is missed as above (pairs 8,776,336 against 8,636,635; coupled
97,792.1 fF against 98,095.0 fF, -0.31 %, and 98,642.9 fF without the top's
fill over the tiles; reference path +14.2 ps). The register ends
inside the tiles miss in the flat layout only: at SS through the layout
tool's term for gate inputs that switch together (``u_tile4``
``shadow[734]``, whose flat path is -8.0 ps even without coupling and whose
tile path meets by +48.8 ps), at FF on ``u_tile0`` ``shadow[222]``. They lie
outside the ten groups and are listed open.

.. list-table:: noise victims over 25 % of VDD (SS / FF)
   :header-rows: 1

   * - group
     - release 1.6 top
     - release 1.7 top
   * - resets into their synchronizers
     - 2 / 2
     - 2 / 2
   * - synchronized resets
     - 10 / 9
     - 5 / 6
   * - ``scan_en``
     - 12 / 11
     - 4 / 5
   * - clock-gate enables
     - 26 / 25
     - 6 / 6
   * - clock nets
     - 1 / 4
     - 1 / 4
   * - all (tile: 6 / 6 in both releases)
     - 51 / 51
     - 18 / 23

The victims left are long nets held by a ``BUFx3`` through about 2 kohm of
wire (``net172`` of ``scan_en``, ``net2127`` of ``rst_n``), for which no
larger driver gets under 25 % and a repeater along the wire was not built,
the clock nets, which the cure leaves alone, and the tile's clock-gate
enables.

.. list-table:: cells, area, power
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - top cells, added by layout (goal 9,000)
     - 19,500, 8,260
     - 19,970, 8,714
   * - top cell area (goal 3,500 um2)
     - 3,354.3 um2
     - 3,398.7 um2
   * - top's own power, energy per block (goal 26.7 mW)
     - 26.116 mW, 42.79 nJ
     - 26.143 mW, 42.83 nJ
   * - top total power
     - 133.8 mW
     - 133.8 mW
   * - top sign-off setup SS / TT / FF
     - +50.6 / +124.9 / +161.2 ps
     - +50.9 / +124.2 / +160.6 ps
   * - top sign-off hold SS / TT / FF
     - +26.4 / +14.1 / +4.4 ps
     - +25.7 / +17.8 / +8.1 ps
   * - top ``shift`` setup SS / TT / FF
     - +147.2 / +342.6 / +452.1 ps
     - +150.1 / +344.8 / +453.8 ps
   * - top IR drop, wire
     - 1.53 %, 402,668 um
     - 1.53 %, 403,112 um
   * - tile
     - 9.461 mW, 15.50 nJ, 2,320.4 um2, 57.8 %, 12.5 % SLVT
     - unchanged
   * - SLVT, top and all levels
     - 0 %, 10.7 %
     - 0 %, 10.7 % (no SLVT cell added)

The top's signal wires over the tiles are 49,085 um of 403,112 um (12.2 %):
36.8 mm on M6 and 12.2 mm on M7 (``after/over_tile_wire.rpt``).

Hand-off
--------

The top's masks are new; the tile's are release 1.6's. ``make handoff`` on a
clean checkout with the sign-off run's build gives
``runs/release_1.7/MANIFEST.tsv`` (22 files). The tile's views there equal
release 1.6's in hash but for the GDS, whose bytes differ in their timestamps
only, and sign-off's SPEF, which differs in its ``*DATE`` line only.

Reports
-------

``runs/release_1.7/before/`` holds the checks' reports on release 1.6's
layouts, ``runs/release_1.7/after/`` those of the sign-off run, with the cure
stage's reports, and ``runs/release_1.7/selftests.txt`` each check's failing
run on a bad input: a clock file without one clock net, a victim with 20 fF
more coupling and a victim list without its clock-gate enables, a table that
is not a noise screen, a flat layout without one tile's nets or wires, and a
top without tiles.

Not checked
-----------

* Coupling and noise are the layout tool's estimate and the project's own
  checks, not sign-off. The noise screen sums every neighbour without windows.
* The flat fallback by stage sums was not built, since the flat layout could
  be timed whole.
* The tile's misses (noise 6, hold -0.3 ps in ``shift`` at FF) were not cured,
  since any change of the tile lays the top out again.
