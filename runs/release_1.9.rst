Release 1.9: the register ring's frame rule
===========================================

Release 1.9 changes how a core of the register ring tells a header from a
data byte, and keeps everything else of release 1.8: ``clk`` at 800 ps, the
SDC, the locked limits, outlines, pins and the tile's layout. The top is
release 1.8's routed layout with a metal-only ECO that moves two pins of one
gate. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of ``b37872e`` rebuilt both
levels from RTL and gave **SIGNOFF PASS age_tile** (27 checks) and **SIGNOFF
PASS age_top** (31 checks) with the lock in force. ``make signoff`` ended with
an error, because the project's own checks report the misses of release 1.8,
which this release does not touch.

The fault
---------

A core told a header from a data byte only by a toggle, ``u_cfg.data_next``,
which flipped on every byte and which the register-ring reset set to
"header". The frame rule let a frame's two bytes lie in cycles that were not
consecutive, and nothing in the byte stream marks a header, so a core whose
toggle fell out of step with its upstream neighbour stayed out of step until
its own reset:

* The core after the reset one. Core ``k`` forwards a header (``0x08`` in,
  ``0x00`` out) and its reset then drops the data byte. Core ``k+1`` takes
  the header of the host's repeat as that data byte (``POSITION`` 0) and the
  repeat's data byte ``0x05`` as a header (a write to ``ERROR``).
* The reset core itself. It has taken a header before its reset, and the
  frame's data byte arrives after release. Its toggle says "header", so
  ``0x02`` becomes a write to ``CONTROL``, and the repeat is paired wrongly.

The fix
-------

A frame's two bytes now come in consecutive ``cfg_clk`` cycles, with
``cfg_in_valid`` low for at least one cycle between frames, and the first
cycle after release may carry a header. The register takes the header term,
``data_next <= header``, so a cycle without a byte ends a frame. A header
with no byte after it is a lone byte: it changes no register, is forwarded
as a header is, and every later core and the host drop it. The ports are
unchanged, and no port takes a byte while its domain is in reset. The rule is
in the interface (section "Bytes and frames") and the integration notes
(sections "Resets" and "Register ring"). ``REVISION`` still reads 0x14: a
host that keeps the new rule also works with earlier releases, which accept
consecutive frames, and only the recovery after a register-ring reset
differs. Design review row K1.

Testbench
---------

The register-ring files of the testbench changed (``tb/age_tb.sv``,
``age_tb_cfg_host.sv``, ``age_tb_cfg_node.sv``, ``age_tb_cfg_check.sv``); the
rest of the testbench is the locked copy. The host sends frames by the new
rule with 1 to 4 idle cycles between them, counts a reset as the gap, and
keeps lone bytes apart from the frames. A lone byte that no run claims fails
the run. The node model and the byte check follow the rule, and the check
now times a taken read's response header and data byte exactly, where it
had only checked their order. The explicit gaps of ``+test=cfg_chain`` and
of the ``ERROR`` bound read were gaps between header and data and are now
idle cycles before the header.

``+test=reset_cfg`` gains a cut-frame part after its earlier checks, since
the sign-off command allows twelve runs. A model node with a reset pin of its
own stands ahead of the core under test, its valid gated from the fall of
the pin as a core's is. Each case is run in the gapped form of the old rule
and in the consecutive form, over reset holds of 1 to 4 cycles and falls at
0.2, 2.5 and 4.7 ns into the cycle, followed by the host's repeat and reads
of ``POSITION``, ``BLOCKS``, ``ERROR``, ``REVISION`` and ``STATUS``. Two cut
reads come back to the host as lone bytes, which the run claims.

The same bench on release 1.8's ``age_cfg_ring.v`` and on the new one
(Verilator, ``+test=reset_cfg``, 800 ps). Each part was also run first, in a
copy of the bench with the two parts swapped, so that each case's own first
failure is seen:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.8 register ring
     - release 1.9
   * - core under test reset
     - ``POSITION after a gapped write cut by a register-ring reset (hold 2,
       data byte 02 in cycle 1 after release): register 0 reads 00, expected
       05``, then ``BLOCKS ... reads 48, expected 50``
     - pass
   * - core ahead reset
     - ``POSITION after a gapped write cut by a reset of the core ahead
       (hold 1, fall at 0.2 ns): register 0 reads 00, expected 05``, then
       ``cfg_out_data: byte 01 that no frame explains``
     - pass

On the new RTL all twelve runs pass in both simulators (``make
test-top-verilator test-top-poppy``), ``+test=reset_cfg`` in 1.16 s. The
fault ``tests/faults/frame_toggle.patch`` puts back release 1.8's toggle, and
sign-off's faults check found that the bench catches it (14 of 14 faults, on
the working tree of ``b786d02``).

Layout
------

A new layout of the top from the changed RTL was tried first, with release
1.8's scripts. Synthesis gave 11,279 cells against 11,274, with another
latest path, and the layout drifted from the first placement on. The repair
after routing added the most:

.. list-table:: design area by stage, um2, tiles and SRAMs included
   :header-rows: 1

   * - stage
     - release 1.8 top, rebuilt
     - new layout from the changed RTL
   * - tree
     - 42,161
     - 42,182
   * - global route, repaired
     - 42,227
     - 42,254
   * - ECO stage
     - 42,413
     - 42,528
   * - final
     - 42,473
     - 42,575

Sign-off's placement, power and goals checks on the new layout read
3,581.3 um2 of cell area against the 3,500 um2 goal, the top's own power
26.588 mW, and 21,631 cells against release 1.8's 20,214. The change is one
register's data input, so it was made on the signed-off layout instead.

The top is now synthesized from release 1.8's register ring, which
``eco/cfg_frame.patch`` taken in reverse gives. That gave the same
synthesized netlist, byte for byte, as a checkout of release 1.8's sources,
and the layout flow then gave release 1.8's top: its final netlist, LEF
abstract and SS timing view have the SHA-256 of
``runs/release_1.8/MANIFEST.tsv``, and so do the tile's LEF abstract and SS
timing view. The frame ECO stage
(``flow/age_top/frame_eco.tcl``) runs on the cure's database::

    gate _18237_ OA211x2_ASAP7_75t_R before register u_cfg.data_next$_DFFE_PP_
    A2 _08592_ -> _08591_
    C _08607_ -> _05107_
    cells added 0, removed 0, resized 0, moved 0
    nets with changed pins 4: _05107_ _08591_ _08592_ _08607_
    router violations 0
    wiring faults 0

The final netlist differs from release 1.8's in these two pins alone, every
component of the DEF stands as before, and the router also reshaped the wires
of two neighbouring nets (``_08717_``, ``quiet_net_230``). ``make
gds-compare`` on the two GDS files::

    changed     20/0    M2 drawing             metal   xor 0.1210 um2 in 23 polygons, 0 texts
    changed     21/0    V1 drawing             metal   xor 0.0045 um2 in 14 polygons, 0 texts
    changed     25/0    V2 drawing             metal   xor 0.0123 um2 in 38 polygons, 0 texts
    changed     30/0    M3 drawing             metal   xor 0.1082 um2 in 18 polygons, 0 texts
    gds-compare: PASS 44 layers, base layers and 91826 placed instances unchanged, 4 metal or outline layers changed

A re-spin therefore needs four masks: V1, M2, V2 and M3. Both ECO scripts
were run once on an input that already has the change and stopped with
``A2 of _18237_ is not data_next``.

Sign-off
--------

.. list-table:: sign-off of b37872e against release 1.8 (1aa6715)
   :header-rows: 1

   * - figure
     - tile 1.8
     - tile 1.9
     - top 1.8
     - top 1.9
   * - setup / hold slack
     - +48.6 / +6.9 ps
     - +48.6 / +6.9 ps
     - +24.8 / +7.4 ps
     - +24.8 / +7.4 ps
   * - cell area (goal)
     - 2,323.0 um2
     - 2,323.0 um2 (2,327.5)
     - 3,478.7 um2
     - 3,478.7 um2 (3,500)
   * - power (goal)
     - 9.445 mW
     - 9.450 mW (9.62)
     - own 26.677 mW
     - own 26.688 mW (26.7), 134.29 mW in all
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - IR drop
     - 0.33 %
     - 0.33 %
     - 1.53 %
     - 1.53 %

Coverage is 100 % of lines and branches at both levels, the faults check
passed 14 of 14, and gatesim passed on ``synth_eco.v`` and the final netlist.
The power figures moved with the bench, not the layout. Sign-off's power is
the energy of the top bench's workload run over its length, and the run's
register-ring frames now follow the new rule. A first host of this release
drew its gap before each header but counted it from the last byte on the
wire, so most frames left at once. Its workload run took 10,523.7 ns against
10,553.7 ns, for 1.0 nJ less energy, and read the top's own power as
26.746 mW, over the goal, on release 1.8's layout and on the ECO's alike,
against 26.677 mW with release 1.8's bench on the same layout. That host was
in ``b786d02``, whose whole sign-off passed the tile and was stopped in the
top's. The host of ``b37872e`` queues a frame 0 to 3 cycles after it is asked
for, as release 1.8's host waited that long inside the frame. The run then
takes 10,548.7 ns and the top's own power is 26.688 mW, 0.012 mW under the
goal. A whole sign-off of ``60cf0ee`` was stopped in the tile's run when a
partial run found that its fault patch lacked the "deliberate test bug" line
that the faults check asks for.

The hand-off of this run is ``runs/release_1.9/MANIFEST.tsv``, made from a
clean tree with the run's ``runs/signoff.csv`` set aside.Its tile's LEF, netlist, timing views and
SDC have the SHA-256 of release 1.8's hand-off, and its top's LEF and SDC
too; the top's netlist, timing views and parasitics carry the change, and
every GDS and SPEF was written anew. Excerpts are in
``runs/release_1.9/reports/``: the ECO stage's report, the GDS comparison and
the top's scan chain table.

The project's own checks on the same run give release 1.8's figures and
misses, to the tenth of a picosecond:

* skew: offset +44.1 ps at SS and +14.9 ps at FF (target 10), latest
  register 333.1 ps (300), farthest tile clock pin 125.4 ps (100);
* clock coupling: tile FF ``shift`` hold -0.8 ps; top SS ``func`` setup
  -51.7 ps with 2,822 sinks moving over 6 ps, FF hold -5.2 ps;
* crosstalk: top setup -42.7 ps at SS (800 ps) and hold -1.5 ps at FF (800
  and 893 ps); the tile passes;
* noise: 3 victims over 25 % of VDD at each level and corner;
* flat: timing passes at SS and FF, trust passes (pairs +1.73 %, coupled
  +0.60 %, reference path +0.1 ps), ``scan_en`` hold -0.0 ps at FF in
  ``shift``, 727 of 9,984 arrivals outside the tile's budget windows;
* passes: flat timing, Vt mix, scan shift (40 chains at the top, 4 in the
  tile), x-check, SRAM windows, 893 ps timing at both levels, views
  comparison, pin comparison, over-tile wire, 8,969 cells added by layout at
  the top (9,000) and 1,963 in the tile.

Documents
---------

The scan chain table now stands once, in the integration notes (section
"Scan"), from the scan shift simulation's chain table of the signed-off top
(``make scan-shift-top``): chains 0 to 31 have 710, 710, 710 and 708 flops in
each tile, chains 32 to 37 have 730, chain 38 has 726 and chain 39 has 75,
and only chain 39, the one of odd length, inverts. The plan had given chain
38 727 flops and inverting.

The one-bank block period is the top bench's workload run with
``ACC_BANKS`` set to 1 in a copy of the sources (Verilator, 800 ps)::

    FIGURE block_cycles 2117
    ERROR cycle 13204: steady state takes 2117 cycles per block, not 2048

that is 69 cycles more than with two banks, and 5 more than the
specification's 64 extra drain cycles.

Not run or not met
------------------

* Every miss of release 1.8's own checks stands, unchanged (above and
  ``runs/release_1.8.rst``).
* The top's own power is 0.012 mW under its goal, and the figure moves with
  the bench's register-ring timing (see "Sign-off").
* The cut-frame part of ``+test=reset_cfg`` tries resets that fall in cycle
  3 of the cut frame, at one seed and position; a reset that cuts the header
  itself as it leaves the core ahead is not tried. The core ahead is the
  bench's model node, not a second copy of the RTL.
* A lone byte sets no flag, so the host finds a lost frame only by reading
  back. ``REVISION`` does not tell a release 1.9 core from a release 1.8 one.
* The clock-gate mutants that only the RTL assertions see were not run
  again on the new cut-frame part of ``+test=reset_cfg``.
* The one-bank figure comes from one Verilator run of the RTL; no layout
  with one bank exists.
