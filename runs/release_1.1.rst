Release 1.1: protocol-error flags by functional ECO
===================================================

Release 1.1 adds one sticky protocol-error flag per ring direction and reads
both as ``ERROR`` bits 3 and 4 ("Anglesite-AGE interface", sections "Links"
and "Registers"). The change was made on the routed release 1.0 top by the
ECO stage described in "Anglesite-AGE implementation plan", section "Release
1.1 ECO". The tile is unchanged.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of ``44df24c``
with an empty build folder. It laid out the tile, rebuilt the release 1.0 top
in ``build/base`` from the reversed patch, made the ECO and its finish, GDS and
views, and ran the whole sign-off on the tile and then on the changed top with
four jobs. Layout took about 8 minutes, the tile's sign-off 9 and the top's
23. Both levels give SIGNOFF PASS, and every own check passed::

    SIGNOFF PASS age_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 78 s
            note: placement: frozen.except allows 8 changes
            note: clock_tree: frozen.except allows 6 changes
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  rtl          6 of 6 items passed, 314 s
    PASS  crossings    10 of 10 items passed, 85 s
    PASS  faults       7 of 7 items passed, 118 s
    PASS  drc          3 of 3 items passed, 1374 s
            note: the deck ran on 128 of the die's 638 windows; --seed draws others
    SIGNOFF PASS age_top: 32 passed; not applicable: antenna, record

The run then stopped at the base comparison, whose recipe wrote its log into
a folder that did not exist yet. ``5f80860`` makes the folder. ``make
base-compare`` and ``make handoff`` then ran in the same build after that
commit was pulled, which changes no built file. The sign-off figures below,
``runs/signoff.csv`` and ``runs/release_1.1/`` come from this run.
``release_1.1/MANIFEST.tsv`` is the manifest that ``make handoff`` wrote
there. It names commit ``5f80860`` and marks the tree dirty, because
``--record`` rewrote ``runs/signoff.csv`` in that checkout.

Repeat on the documented commit
-------------------------------

``make signoff`` (without ``--record``) ran again on a clean checkout of
``ac29aa8``, which holds these records, and ``make handoff`` after it. It
passed as a whole, including the base comparison, and the record check held
every main figure to ``runs/signoff.csv``::

    SIGNOFF PASS age_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS age_top: 33 passed; not applicable: antenna
    base comparison: PASS, 8 of 8 views as released

Its 22 hand-off files have the hashes of ``release_1.1/MANIFEST.tsv`` except
the two GDS files and the six extractions, which carry the time they were
written; with the GDS record dates zeroed and the ``*DATE`` lines left out,
those are equal too (one-off comparison, not a project script).

The base
--------

The rebuilt release 1.0 top equals the one released. ``make base-compare``
(``release_1.1/base_compare.rpt``) gives::

    age_top/age_top.v: equal, sha256 8a192e47f63ebc302f494d3b8156d8f653669e75b47cecdbcabe34f8200621af
    age_top/age_top_ss.spef: equal but for the *DATE line, sha256 without it 7d4edb34f357...
    age_tile/age_tile.v: equal, sha256 b64ce868248f4ab9f14b69102c67344f2105186b1770027aac1053b160977146
    age_tile/age_tile_ss.spef: equal but for the *DATE line, sha256 without it 72a29ec61808...
    base comparison: PASS, 8 of 8 views as released

Each extraction carries its own date in the ``*DATE`` line, so its full hash
differs from the manifest's (``41,714,858`` bytes then, ``41,714,860`` now,
for a longer date), and the rest of the file is the same. The routed DEF of
the base is also byte-equal to the release 1.0 build's. ``make
eco-patch-check`` compared the 107 files of the design and bench in the
reversed copy with commit ``8c19f12``, and none differs. The tile's hand-off
GDS differs from release 1.0's only in the dates of its library and cell
records, which a one-off comparison with those dates zeroed showed; that
comparison is not a project script.

The ECO
-------

The cones of the six new registers (the two flags and the four flops of
``u_cfg.u_error_sync``) and of the two changed ones (``u_cfg.out_data_q[3]``
and ``[4]``) hold 63 gates of the new netlist. The stage
(``release_1.1/functional_eco.rpt``) built them, removed 8 gates of the old
data-input cone of ``u_cfg.out_data_q[3]`` and ``[4]``, and repair added 18
buffers on the new nets (15 for slew and 3 for wire length), with no setup or
hold repair needed. Every release 1.0 cell stayed locked. The incremental
route left no violation::

    registers changed 2: {u_cfg.out_data_q\[3\]$_DFF_P_} {u_cfg.out_data_q\[4\]$_DFF_P_}
    dead cells removed 8
    scan u_cw_stop.protocol_error_q$_DFFE_PP_ ahead of u_cw_stop.g_slot\[5\].data_q\[68\]$_DFF_P_, chain of 712
    scan u_ccw_stop.protocol_error_q$_DFFE_PP_ ahead of u_ccw_stop.g_slot\[1\].data_q\[66\]$_DFF_P_, chain of 713
    scan u_cfg.u_error_sync.stage1_q\[0\]$_DFF_P_ ahead of u_cfg.bank_blocks\[3\]$_DFF_P_, chain of 71
    func: repair of 8 slew, capacitance and fanout misses
    added 87, resized 0, removed 8
    router violations 0

.. list-table:: ECO cells
   :header-rows: 1

   * - cells
     - kind
     - where
   * - ``u_cw_stop.protocol_error_q$_DFFE_PP_``,
       ``u_ccw_stop.protocol_error_q$_DFFE_PP_``
     - new flags, ``SDFHx1`` scan flops
     - among their ring stop's control registers in the south band; chain 34
   * - ``u_cfg.u_error_sync.stage1_q[0]``, ``[1]``,
       ``stage2_q[0]``, ``[1]`` (each ``$_DFF_P_``)
     - new synchronizer, ``SDFHx1`` scan flops
     - beside ``u_cfg`` in the north strip; chain 39, ahead of
       ``u_cfg.bank_blocks[3]``
   * - 63 cells ``eco_12553`` to ``eco_17887``
     - cone gates: 29 inverters, 8 AND2, 4 AND5, 4 AO221, 3 XOR2, 2 XNOR2,
       2 OAI21, 2 OA332, 2 NOR2, 2 AO332, 2 AO21, one each of OR5, AO32 and
       AND3
     - flag logic at the ring stops, read mux beside ``u_cfg``, reset
       inverters between them
   * - ``load_slew18976`` to ``load_slew18990``, ``max_length18991`` to
       ``max_length18993``
     - 18 ``BUFx2`` repeaters on new nets
     - most along the spine in the picture, where the two flag crossings and
       the copied reset inverters run
   * - ``_14340_``, ``_14341_``, ``_14342_``, ``_14345_``, ``_14347_``,
       ``_14348_``, ``_14349_``, ``_14350_`` (removed)
     - AO32, AO21 (3), AO332, AO33, AOI21, OAI21
     - old read mux of ``ERROR`` bits 3 and 4 in ``u_cfg``

``runs/age_top_eco.png`` marks the new flops in cyan and the other new cells
in yellow.

Sign-off's frozen figures: ``cells_added`` 87, ``cells_removed`` 8,
``cells_resized`` 0, ``cells_moved`` 0 (goal at most 0, met), ``nets_rerouted``
180. Filler cells and metal fill were removed and put back by the finish, and
sign-off does not count them.

Before and after
----------------

Release 1.0 is the clean-checkout run of ``8c19f12`` (``runs/signoff.rst``).
Power and IR drop rest on the SRAMs' estimated 4 mW and are estimates.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - release 1.0
     - release 1.1
   * - setup slack, SS / FF
     - +105.6 / +248.9 ps
     - +105.7 / +248.6 ps
   * - hold slack, SS / FF
     - +21.8 / +4.8 ps
     - +22.7 / +3.7 ps
   * - shift mode setup SS, hold FF
     - +120.9 / +4.8 ps
     - +119.3 / +3.7 ps
   * - power under the workload (estimate)
     - 141.1 mW
     - 140.9 mW
   * - IR drop, worst rail (estimate)
     - 1.449 % (10.14 mV)
     - 1.446 % (10.12 mV)
   * - synthesized cells, registers
     - 10,939, 5,051
     - 10,997, 5,058
   * - placed cells, cell area
     - 25,941, 3,990.4 um2
     - 26,020, 3,998.4 um2
   * - utilization routed, wire length
     - 70.61 %, 377,564 um
     - 70.62 %, 379,945 um
   * - clock latency, own-register skew, port skew
     - 346.0, 30.9, 17.5 ps
     - 346.0, 30.7, 17.5 ps
   * - timed endpoints, exceptions, crossings
     - 24,832, 16, 119
     - 24,856, 18, 121
   * - flat timing, worst setup SS / hold FF
     - +118.3 (drain address) / +34.4 ps (drain data)
     - +118.2 (drain address) / +34.4 ps (drain data)
   * - flat reset group, setup SS / hold FF
     - +203.0 / +120.5 ps
     - +179.5 / +128.9 ps
   * - flat skew SS / FF
     - 59.0 / 34.8 ps
     - 59.0 / 34.9 ps
   * - scan chains 34 and 39
     - 711 and 70 flops
     - 713 and 74 flops
   * - mutants, coverage
     - 30/30, 20/20; 100 %, 100 %
     - 30/30, 20/20; 100 %, 100 %

The tile's figures are those of release 1.0, save its power, which follows
the top bench's workload run: 8.918 mW against 8.94 mW, since that run now
ends with a register read.

Causes of the changes
---------------------

The worst FF hold moved from 4.8 to 3.7 ps, on the register-ring input
``cfg_in_data[6]`` into ``u_cfg.in_data_q[6]``. The four synchronizer flops
joined the ``cfg_clk`` leaf net ``clknet_leaf_3_cfg_clk`` that clocks that
pin register, whose buffer then drives 21 pins in place of 17. The port
budget's reference register and the capture clock moved by about 1 ps each.

The flat reset group lost 23.5 ps of setup at SS. The cone of the flags
reads the compute reset through three inverters, which were copied, and the
stage joins a source only through buffers, so the copied first inverter
hangs on the output of ``u_rst_sync.stage3_q`` itself, whose fanout rose from
2 to 3 and load from 1.2 to 3.1 fF. Its clock-to-output went from 102.6 to
121.4 ps. Taking the inverted reset from the
existing reset tree would avoid the load; the stage does not do that yet, and
the group keeps +179.5 ps.

``u_seq.read_round[2]`` is a register of its own in the new synthesis and was
merged with an equal one in release 1.0's. The ECO keeps release 1.0's logic
there, and the equivalence check proves the two equal, so the synthesized
register count rises by seven for six new flops.

What was not checked
--------------------

The DRC deck ran on 128 of the top's 638 windows of 10 um, as sign-off
samples them, and not on the whole die. The new cells' own timing is covered
by sign-off at every corner, but the ECO's own report before routing uses
placement estimates. The stage repeats the removed gates' names at the end of
its report; the excerpt here keeps one copy.
