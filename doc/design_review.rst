Design review
=============

Each row is a fault found in the implementation plan by working a concrete
case through it, with the case that shows it, the fix that the plan and
"Anglesite-AGE interface" now carry, and the test or run that covers it.
Rows R1 to R10 concern the first version of the plan, rows S1 to S4 a
later one, row E1 the change of release 1.1, rows P1 and P2 the changes
of release 1.2, row P3 the change of release 1.3, row E2 the change of
release 1.4, rows C1 to C5 the plan of release 1.6, which counts coupling
to switching neighbours by the layout tool's estimate, rows H1 to H8 the plan
of release 1.7, which counts coupling on the clocks, across the hierarchy and
as noise, and rows J1 to J8 the plan of release 1.8, which designs both
levels' clock trees and builds the quiet nets as buffered trees, and row K1
the change of release 1.9. The runs named ``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 14 26 8 22 18 8

   * - id
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - R1
     - a new block's first injection can overtake the previous block's last
       train
     - Position 7's weight port idles for about 300 cycles, so its round-3
       injection is late. Position 0 meets its round-0 condition first, and
       position 1 stores the new shard as block ``n``'s source 7, so four
       cores compute wrong sums with no error.
     - serious
     - Rounds are counted across blocks and jobs, and a core injects only
       after every train of every earlier round has been received and,
       where needed, forwarded.
     - message model and ring stop model under ``make model`` (two blocks,
       train order on every link), ``test=late_neighbour``
     - passed: both models run with no error, and ``test=late_neighbour``
       passes
   * - R2
     - a compute reset of one core breaks the credit loop
     - Position 2 is reset while it forwards a clockwise train. Position 1
       keeps sending until its credits run out and those flits are lost, and
       position 3 later returns credits for flits it held, so position 2
       restarts with 12 credits for 8 slots.
     - serious
     - ``rst_n`` is ring-wide, which the integration notes require, and the
       testbench resets its neighbour models with the core.
     - ``test=reset_compute``, ``test=reset_cfg``
     - passed, after the bench followed the three-stage release
   * - R3
     - the accumulator width was one bit short
     - With every activation and weight at -128 for all 2,048 rows the sum
       is +2^25, which a 26-bit accumulator wraps to -2^25.
     - serious
     - The bound is 27 bits, and the accumulators and shadow bank stay INT32.
     - ``test=extremes``
     - passed
   * - R4
     - a registered output can complete a transfer after reset is asserted
     - The synchronized reset is asserted at edge ``k`` while ``wgt_ready``
       and ``wgt_valid`` are high, so at edge ``k+1`` the weight buffer
       counts a row that the cleared pin register never keeps. ``inj_ready``,
       the credit outputs and ``res_valid`` behave alike.
     - minor
     - The synchronized reset gates every valid, ready and credit output.
     - assertion in ``test=reset_compute`` and ``test=reset_cfg`` that none of
       these outputs is high while the domain is in reset
     - passed, after the bench followed the three-stage release
   * - R5
     - a start or configuration write while busy can mix configurations
     - A core in block 5 of 8 gets a start, and the request stays open until
       the job ends. A ``BLOCKS`` write from 8 to 16 in that time can be
       sampled mid-change, so the core runs a job of another length than its
       neighbours and the ring hangs.
     - serious
     - The configuration is held stable from request to acknowledge, and a
       start or write while busy is refused and flagged in ``ERROR``.
     - ``test=busy_writes``
     - passed
   * - R6
     - a registered ``res_ready`` halves the result rate
     - The drain learns of a beat taken in cycle ``t`` only in cycle ``t+1``,
       so it can offer a beat every other cycle, 128 cycles a block. That
       breaks the one-bank option's 64 drain cycles.
     - minor, serious with one bank
     - ``res_ready`` drives the load enable of the result register directly.
     - ``test=workload`` (one beat per cycle), ``test=stalls`` (random
       ``res_ready``, no beat lost or repeated)
     - passed
   * - R7
     - a two-entry skid buffer behind a pin register starves the array
     - With the pin register in front, a registered ready must allow three
       rows in flight. Two entries give ready 1, 1, 0, two rows in three
       cycles and 3,072 cycles a block.
     - serious
     - The weight and inject ports have three entries counting the pin
       register.
     - ``test=workload`` reports ``block_cycles`` of 2,048 with the weight
       port always valid
     - passed, ``block_cycles`` 2048
   * - R8
     - tile pins on M5 cannot face the spine
     - The spine runs north, so the tile edges that face it run north and
       south, and M5 is vertical. The pin placer cannot put the feeder and
       drain pins on those edges.
     - minor
     - Tile signal pins are on M4 on the edge that faces the spine, and the
       east columns are mirrored.
     - floorplan check of each tile pin's edge and layer
     - passed at ``8c19f12``: 290 pins on M4 on the east edge, 0.232 um
       apart on average, mirrored east of the spine
   * - R9
     - hold was planned at FF only
     - A short spine-to-tile path balanced at FF fails hold at SS, because
       the tile's tree of cells slows more at SS than the trunk of wire.
     - minor
     - Hold is repaired and signed off at SS and FF, and the tile keeps 5 ps
       of hold margin.
     - sign-off slack check at SS and FF, flat timing script's hold report
       at both corners
     - passed at ``8c19f12``: hold +7.0 ps (tile) and +4.8 ps (top) at FF,
       flat hold at least +34.4 ps at FF and +90.0 ps at SS
   * - R10
     - tiles sized from the synthesized area miss 58 % once placed
     - 66 by 80 um is 58 % of the 3,060 um2 that 26,000 cells with scan
       synthesize to. Repair, hold buffers and the tree add 8 to 24 %, which
       puts the placed utilization at 63 to 72 %.
     - minor
     - The tile is sized from the routed cell area of an earlier layout
       (2,361 um2) at 58 %, at 60.048 by 69.12 um, and the top outline
       follows at 286.848 by 218.16 um.
     - routed floorplan check of the tile's utilization, 58 +- 1 % without
       fill
     - passed: 54.9 % placed, 57.7 % routed at ``8c19f12``
   * - S1
     - eight identical cores have no distinct address on the register ring
     - A frame addressed by a fixed core number is taken by all eight copies
       or by none, since they are one layout. The host cannot give them
       distinct positions, and every core runs as position 0.
     - serious
     - Frames are addressed by hop count. Each core reduces ``hops`` as it
       forwards a frame and takes the frame that arrives with 0.
     - ``test=cfg_chain`` (the core behind a modelled register-ring node,
       both fresh from reset), ``test=jobs`` (another position, two jobs)
     - passed
   * - S2
     - clock latency from the north edge against the ring output budget
     - The ``clk`` pin is about 250 um from the ring port registers. An
       insertion delay of about 300 ps counted against a ring output would
       leave 76 ps of the 376 ps (893 - 490 - 27) at SS. Sign-off counts from
       the mean arrival, but the chip balances the eight cores, and the
       core's latency adds to the chip's.
     - minor
     - The SS insertion delay to the ring port registers is budgeted at
       350 ps, with the trunk built by the tree builder on M5 to M7 from a
       ``BUFx12f`` root and a 200 ps limit on the tile's tree. Both were
       raised from 300 ps and 120 ps, because each tile clock gate drives up
       to 1,024 registers and the tile's tree measured 190 ps.
     - sign-off timing after the clock tree with port budgets at the mean
       arrival, and the insertion delay against its budget
     - met at the raised budgets at ``8c19f12``: top's registers 346 ps on
       average with 17.5 ps of port skew (budget 350 ps), tile tree 192 ps
       (limit 200 ps), sign-off slack check passed
   * - S3
     - a register-ring reset during a start can load a corrupted ring
       position
     - ``cfg_rst_n`` falls while a start request is open, and the compute
       domain takes ``POSITION`` while it is being cleared. It starts with
       old and default bits mixed (5 taken as 4, say) and reads the wrong
       sources or hangs the ring.
     - serious
     - A start copies ``POSITION`` and ``BLOCKS`` into a holding bank without
       reset. A register-ring reset clears the visible registers and the
       request, never the bank.
     - ``test=reset_cfg``, with a register-ring reset during an open start
     - passed, after the bench followed the three-stage release
   * - S4
     - the top's drop check has no current for the eight tiles
     - The tiles are abstracts at the top, and their timing views carry no
       power. The drop run sees about 40 of 128 mW and passes a grid that
       would drop about three times as much under load.
     - serious
     - The top's drop run loads each tile's M5 supply pins with the tile's
       power under the sustained workload, and the M8/M9 grid and feed
       points are sized for the total.
     - top IR run with the tile power from ``test=workload``
     - passed, after the bump plan and M7 straps were reworked: each tile is
       loaded with its own run's 8.94 mW, and the drop reads 1.45 % on VSS
       and 1.39 % on VDD against 2.0 % at ``8c19f12`` (was 2.77 % on VSS)

   * - E1
     - a ring protocol error leaves no trace
     - In bring-up, position 2 alone is reset (as in R2) while position 3
       holds four of its flits. After release position 2 holds eight
       credits, position 3 returns four more, and position 2 sends twelve
       flits into eight slots. Four flits are overwritten, the results of
       every later block are wrong, and no register shows why.
     - serious
     - Each ring stop flags a flit written into eight held slots with none
       freed, and a credit counted while eight are held. The flags are
       sticky until the compute reset and are read over the register ring
       through a synchronizer as ``ERROR`` bits 3 and 4. The design still
       handles the flit or credit as before.
     - ``test=protocol_errors`` (each fault in each direction, the read
       bound, holding through reads, writes and a register-ring reset,
       clearing by the compute reset, a flit that meets a freed slot), the
       ``ERROR`` read at the end of every other run, and the seven fault
       patches of sign-off's faults check
     - passed: the run and the end-of-run reads pass in both simulators, the
       seven faults are caught, and the changed top gives SIGNOFF PASS on a
       clean checkout of ``44df24c`` (``runs/release_1.1.rst``)
   * - E2
     - software cannot tell a core's release, and a write to a read-only or
       reserved register leaves no trace
     - In bring-up a driver writes the block count to address 4
       (``BLOCKS_DONE``) in place of 1 (``BLOCKS``). The write is dropped,
       the core runs its last block count, and nothing in ``ERROR`` or
       ``STATUS`` shows why. Address 6 reads 0 in every release, so the
       driver cannot tell which register map it is talking to.
     - minor
     - Address 6 becomes ``REVISION`` (reads 0x14), and ``ERROR`` bit 5 is
       set by every write that the core takes to address 3, 4, 6 or 7, is
       cleared by writing 1 to it and by the register-ring reset. The change
       is made on the routed release 1.3 top by a metal-only ECO on its
       spare cells, so that a re-spin needs only metal and via masks.
     - ``test=cfg_chain`` (``REVISION`` at both nodes), ``test=busy_writes``
       and the reset runs (setting, clearing and reset of bit 5), mutants
       of sign-off, and the release 1.4 sign-off with ``[frozen]`` keeping
       the base layers
     - passed: every run of the bench in both simulators, the six new faults,
       and the release 1.4 top gives SIGNOFF PASS on a clean checkout of
       ``6de4e7e`` with ``[frozen]`` applied (``runs/release_1.4.rst``)
   * - P1
     - the shard-buffer SRAMs are clocked in every cycle
     - In release 1.1, under ``test=workload`` at TT, each of the eight
       ``fakeram_256x64`` draws 3.01 mW at its clock pin, 24.1 mW together, since its Liberty
       view charges 1.345 pJ on every clock edge. Its chip enable is high in
       only 46.6 % of the cycles, so more than half of that power buys
       nothing.
     - minor
     - Each ``age_sram`` clocks its macro through its own clock gate
       ``u_clock_gate``, enabled by the SRAM's enable, with ``scan_en`` as
       its test enable. The gate also opens while the compute reset is held,
       with the enable low. Every access is as before, and the read data
       holds between accesses.
     - every run of both benches in both simulators, with the SRAM model's
       access-order check (``test=reset_compute`` for the reset), coverage
       and mutants of sign-off, and the release 1.2 power run for the figure
     - passed: every run in both simulators; the SRAMs' Liberty power fell
       from 25.34 to 12.63 mW under the workload in the whole sign-off of
       ``d42c760`` (``runs/release_1.2.rst``)
   * - P2
     - the drain data crosses the core at full width
     - The tile select ``u_drain.select_q`` stands in the south band and
       reads 1,024 wires (``drain_data[127:0]`` of eight tiles) from the
       tile pins, which face the spine in the middle of the die. The layout
       puts 3,157 repeaters on them.
     - minor
     - Each tile row has its own 128-bit select register
       ``u_drain.g_row[*].data_q``, loaded through a 4:1 multiplexer on a
       gated clock and placed in the spine beside the row, and a one-bit
       ``row_q`` chooses between the two. Every port keeps its cycle behaviour.
     - equivalence of the new ``age_drain`` with release 1.1's at every port
       from reset, with ``scan_en`` at 0, every run of both benches in both
       simulators, coverage and mutants of sign-off, and the release 1.2
       layout for the repeater count
     - passed: the equivalence and every run; in the sign-off of ``d42c760``
       313 rebuffering cells remain on nets from the tiles against 2,850, and
       the flat drain group has +364.1 ps of setup at SS and +13.6 ps of
       hold at FF
   * - P3
     - the accumulators' high halves are clocked in every row
     - In release 1.2, under ``test=workload`` at TT, the 1,024 accumulator
       flops of a tile are clocked in 93 % of the cycles and their clock
       pins draw 1.18 mW with the tree behind ``u_accum_gate``. The high 16
       bits of a running sum change only where the carry out of the low 16
       bits differs from the product's sign, which the workload gives in
       5.9 % of the rows.
     - minor
     - Each MAC keeps its accumulator as ``accum_low`` on ``u_accum_gate``
       and ``accum_high`` behind its own gate ``u_high_gate``, enabled in a
       valid row that is the first of a block or whose carry out of the low
       half differs from the product's sign. The sum and the shadow bank are
       as before, and every port keeps its cycle behaviour.
     - equivalence of the new tile with release 1.2's at every port from
       reset, with ``scan_en`` at 0 (``make equiv-tile-ports``), every run of
       both benches in both simulators (``test=extremes`` for the largest
       sums of both signs), the assertion ``high_clocked_on_change`` with its
       mutant in ``make gate-selftest``, coverage and mutants of sign-off,
       and the release 1.3 power run
     - passed: the equivalence, every run and the mutant; figures in
       ``runs/release_1.3.rst``
   * - C1
     - the layout tool's noise cures cannot be chosen by timing window
     - The cures are one switch. Turned on, they also bring back the cures
       that need no timing window (resets, tile inputs, wires over the
       tiles), which buffered about 4,200 nets at the top in release 1.1 and
       would take the top near 14,000 cells added by layout and 3,870 um2.
     - serious
     - The cures stay off. The repair timed with coupling sizes, buffers and
       cuts the nets that neighbours push.
     - the count of cells added by layout and the top's cell-area goal in
       the release sign-off
     - passed: the cures stayed off; the top added 8,260 cells in layout
       (goal 9,000) and has 3,354.3 um2 of cells (goal 3,500) in the
       sign-off of ``99246a0``
   * - C2
     - a clock with no coupling cannot be reached, since shields cannot be
       routed
     - The routing rules take only widths, spacings and vias. A spaced clock
       net keeps coupling to the layers above and below, so a target of no
       change of capture clock can never pass.
     - serious
     - The target is at most 6 ps of change of clock arrival at any register
       with coupling, half of release 1.5's 12 ps, with the tracks of any
       clock rule counted.
     - the coupling table's clock arrival at every register without and with
       coupling (``make coupling-table``)
     - not shown: the estimate applies no coupling to clock nets, so the
       0.0 ps of change at every register (both levels, SS and FF, release
       1.5 and 1.6) says nothing of the clock nets, which are 54 to 57 %
       coupled, and the 6 ps target is not shown. The 12 ps of release 1.5
       was the flops' setup time, which grows with the slower data edge.
   * - C3
     - delay cells on the SRAM write data trade hold at FF for setup at SS
     - The same ``wd_in`` pins miss setup at SS and hold at FF with
       coupling. A delay cell that buys 31 ps at FF costs 1.5 to 2 times
       that at SS on pins that already miss setup.
     - serious
     - The write data is fixed on its wires first, by twice the spacing on
       every net into a memory, and each trial is judged on both checks at
       once. Delay cells take only what remains, at ends that miss.
     - the crosstalk check at SS and FF on the same routed top
     - passed: with every net into a memory spaced, the write data meets
       setup at SS (+3.6 ps worst at the top) and hold at FF (+0.5 ps) with
       coupling on the same layout; the count of cells added by layout puts
       139 hold cells on logic-to-``wd_in`` paths
   * - C4
     - the tile's room cannot pay for 106 ps by cells
     - The tile has about 20 um2 and 0.28 mW under its goals. Its worst
       paths have 4 to 7 ps of wire, so coupling shows up as load on the
       cells, and release 1.5's trials bought far less than 106 ps by repair
       and SLVT in that room.
     - serious
     - The tile's wire trial comes first, and timing with coupling is the
       target that gives way, under the three-attempts rule, never
       utilization, SLVT, sign-off or the power and area goals. The table
       found the 106 ps on one net, a weak ``QN`` that also carried a 44.6 um
       scan hop, and the tile's chains now run as short paths.
     - the release record's trials with power, area and timing with coupling
       for each (``runs/release_1.6.rst``)
     - passed without giving way: the tile meets +4.9 ps setup at SS with
       coupling at 57.8 % utilization, 9.461 mW and 12.5 % SLVT
   * - C5
     - the coupling estimate stays in the saved database
     - The layout tool keeps its timing model in the database, not in the
       SDC. A tile database written under it gives a Liberty view timed with
       coupling, which the top, sign-off and the hand-off read, and the model
       also turns on layout parts that leave constrained ports unbuffered,
       which sign-off's electrical check has failed on before.
     - serious
     - The estimate is set with those parts off, only around the repairs, and
       ended before any database or view is written. The views stage ends it
       again before it writes.
     - the tile's views written again from the routed DEF, which holds no
       estimate, and compared with the flow's (``make views-compare``), with
       a view written under the estimate as its failing case (``make
       views-compare-selftest``)
     - passed: the views at SS, TT and FF equal those written from the DEF,
       and a view written under the estimate differs on 19,567 lines
   * - H1
     - the clock figure with twice and zero is not a bound as planned
     - Read as late and early extractions, coupling on the clock path that
       launch and capture share would be credited as pessimism removal in
       setup too, where the two edges are a period apart, and the couplings
       to the top's wires over the tiles are in neither level's extraction.
     - serious
     - Setup takes none of the growth of the pessimism removal that coupling
       brings, hold takes it in full, and the over-tile couplings are counted
       in the flat layout.
     - the clock coupling check at both levels, SS and FF, ``func`` and
       ``shift``, with the credit rule in its report (``make
       clock-coupling``), and the clock reading of ``make flat-coupled``
     - rule in force (``tools/clock_coupling_core.tcl``); figures and misses
       in ``runs/release_1.7.rst``
   * - H2
     - the planned clock cure cannot work and delay cells do not fit
     - With every neighbour twice and zero, FF hold loses the difference on
       every branch that is not shared, and spacing left tile nets 51 to 66 %
       coupled in release 1.6.
     - serious
     - The clock's coupling is counted by window as the estimate counts
       data, with the unwindowed figure as a bound, misses counted and priced
       on release 1.6's layouts first, cures judged against the layers above
       and below and the budgets.
     - the windowed and unwindowed figures on release 1.6's layouts, and the
       three clock trials with their cells (``runs/release_1.7.rst``)
     - measured; the 6 ps target is missed after three trials (best 10.6 ps
       at the top, at 4,678 sinks) and stays open
   * - H3
     - a session with one tile would drop couplings silently
     - One session with both levels' extractions kept fewer couplings than
       the top alone, and read couplings are timed as ground.
     - serious
     - One flat layout, extracted with couplings in one session, trusted only
       with at least the levels' pairs and coupled capacitance and a
       tile-internal path within 1 ps of the tile alone.
     - the flat session's totals and reference path (``make flat-coupled``),
       failing on a flat layout without one tile's nets (``make
       flat-coupled-selftest``, ``make flat-extract-selftest``)
     - pairs +1.6 %, but coupled capacitance 0.3 % under the levels' sum
       (the top's fill over the tiles; a control without it is 0.6 % over)
       and the reference path 14.2 ps slower with coupling (2.1 ps without),
       so the trust rule is missed as written and listed open
   * - H4
     - the stage sum would take the wrong paths and count the clocks twice
     - The worst paths without coupling are not the worst with it, and the
       tile's port delays hold a late launch, an early capture and credit for
       the tile tree that the real path does not share.
     - serious
     - The flat layout is timed whole, so no stage sum is needed; the
       fallback was not built.
     - the flat groups with every end of each group timed (``make
       flat-coupled``)
     - not applicable: the layout tool built, extracted and timed the flat
       layout in under a minute and 3.2 GB
   * - H5
     - flat hold only at FF, and scan hops across the boundary never timed
       flat
     - Hold is a requirement at SS and FF, and the chain hops between the top
       and the tiles were timed flat in no mode.
     - serious
     - Flat hold at SS and FF, and a tenth group of the boundary scan hops
       (``scan_in``, ``scan_out``, ``scan_en`` with its case lifted) in
       ``shift`` at SS and FF.
     - the flat check with coupling, ten groups (``make flat-coupled``)
     - passed on the release 1.7 layouts; figures in ``runs/release_1.7.rst``
   * - H6
     - the noise screen misses the reset inputs and uses a stand-in driver
     - ``rst_n`` and ``cfg_rst_n`` run from the pins to the synchronizers'
       asynchronous inputs, and tile nets that start at ports are held by the
       SDC's driving cell.
     - minor
     - The pin-to-synchronizer nets are victims, and tile port nets take the
       top's driver and wire.
     - the screen's victim list and its failing runs on a raised coupling
       and an empty group (``make noise``, ``make noise-selftest``)
     - screen in force; victims over the threshold remain at both levels and
       are listed
   * - H7
     - nothing shows that the clock extraction replaced every clock net
     - Nets that a file lacks keep what they had, a file read without
       ``-min`` or ``-max`` serves both sides, and clock nets picked by
       driver name miss ``cfg_clk``'s root.
     - minor
     - Clock nets traced from each source, the files read ``-max`` and
       ``-min`` after the last extraction, and each clock net's late and
       early capacitance checked against its file.
     - the check on a file without one clock net (``make
       clock-coupling-selftest``)
     - passed: it fails on the missing net
   * - H8
     - neighbours from the other clock may be given a phase that does not
       exist
     - In ``shift`` both clocks are 10 ns with one waveform.
     - minor
     - The record shows how the estimate treats the other clock's
       neighbours, and in ``shift`` the register ring and synchronizer input
       nets count them as always switching.
     - the trials of the estimate with ``cfg_clk`` moved and its neighbours
       held quiet, and the crossing figures of the clock coupling report in
       ``shift``
     - in ``func`` the estimate counts them whatever their phase; in
       ``shift`` it drops them, so the rule is applied there; the top's
       worst ``shift`` setup with it is +46.4 ps (+45.5 ps on release 1.6)
   * - J1
     - a balanced trunk puts the band's registers about 55 ps ahead of the
       tiles'
     - The tiles' registers clock at their pin (up to 100 ps) plus the
       tile's tree, about 260 ps at SS, while a trunk tap in the band plus a
       top leaf tree reaches about 205 ps. Drain setup at SS (+7.9 ps in
       release 1.7) would go to about -47 ps and the ``scan_in`` hop hold at
       FF in ``shift`` to about -25 ps.
     - serious
     - The band's branches of the trunk are made later by wire and strong
       stages, not by padding the leaves, and the mean arrival at the top's
       registers must lie within 10 ps of the mean at the tiles' registers,
       at SS and FF, in both modes.
     - the flat skew check, which reports both means and their offset
       (``make clock-skew``)
     - missed: the top's registers clock +44.1 ps after the tiles' at SS and +14.9 ps at FF; the band's branch takes no stage and the builder's leaf tree is about 190 ps deep, three top trees tried (``runs/release_1.8.rst``); drain setup at SS reads +34.9 ps and the ``scan_in`` hold at FF +15.6 ps flat
   * - J2
     - new tile input windows could make the tile's sign-off kinder
     - A later minimum arrival relaxes hold at the tile's ports (the listed
       ``input_wgt[74]`` miss of -0.3 ps at FF in ``shift`` would pass with
       no change of layout), and an earlier maximum gives port paths more
       setup than their budget.
     - serious
     - Windows are only widened (maximum the later, minimum the earlier of
       budget and flat arrival), and only the estimate reads them.
     - the budget-window check of the flat arrivals (``make flat-windows``)
       with its failing copies (``make flat-windows-selftest``)
     - check in force and seen to fail on its bad copies; on the 1.8 flat layout it fails on ``scan_in`` and ``rst_n`` plain and on ``feed_*`` with the estimate, every minimum inside; windows only widened
   * - J3
     - the SRAM clock rule pulled one way and nothing measured its bound
     - Write data hold at FF and read data setup at SS favour an earlier
       SRAM clock, write data setup at SS and read data hold at FF a later
       one, and the skew check left the SRAM clock pins out.
       ``u_cw_buf.u_h0_hi`` at ``c8a41a0`` has ``wd_in[55]`` at -1.5 ps setup
       at SS and ``wd_in[22]`` at -1.0 ps hold at FF.
     - serious
     - Each SRAM's clock arrival lies in a window of its own, an empty window
       is cured on the data path by a pad sized to the deficit, and the SRAM
       clock pins count in the skew.
     - the per-SRAM window report and the flat skew check with the SRAM
       pins
     - met: all eight SRAM clock pins inside their windows at SS and FF in both modes, nearest edge 66.3 ps (SS) and 40.2 ps (FF); no window empty; flat skew with the SRAM pins 73.4 ps
   * - J4
     - the 160 ps tile tree holds only with one leaf level
     - At about 30 ps a level, two leaf levels give about 195 ps in the tile
       and 295 ps at the farthest tile register.
     - serious
     - One leaf level behind every clock gate clone, each gate sized for
       about eight leaf buffers of about 16 registers.
     - the tile's tree report by clone (``scripts/tile_clock_tree.tcl``)
     - met: 61 clones, each with one leaf level; 134.0 to 167.2 ps at SS on the routed tile
   * - J5
     - twice the minimum width is an illegal wire width in this process
     - The kit's width table allows 0.024, 0.12 and 0.216 um on M4 and M5
       and 0.032, 0.16 and 0.288 um on M6 and M7; a trunk at 0.048 or
       0.064 um breaks the router's table or the sign-off DRC.
     - serious
     - The clock rule is minimum width with one free track on each side;
       a wider trunk uses only the table's widths.
     - sign-off DRC at both levels
     - met: trunks at minimum width with 0.072 or 0.096 um spacing, the top's root and row nets at 0.16 um; sign-off DRC passed at both levels on ``1aa6715``
   * - J6
     - an ``ICGx1`` clone with one leaf level gives about 182 ps, not 160
     - From the SS tables an ``ICGx1`` driving four ``BUFx4f`` inputs takes
       48 ps and each leaf into 32 clock pins 44 to 51 ps, so with the port
       buffer and the trunk the tile's tree is about 182 ps.
     - serious
     - The tile's target is 185 ps, and the flat insertion cap 300 ps.
     - the tile's tree report by clone and the flat skew check's insertion
       figure
     - tile met (167.2 ps at SS against 185 ps); the flat insertion cap is missed at the top's registers, whose leaf tree is deeper than the plan's budget (``runs/release_1.8.rst``)
   * - J7
     - delivered windows in the tile's sign-off constraints would pass its
       port hold miss unchanged
     - The flat minimum arrivals at the tile's ports are 75 to 100 ps later
       than the budget, so taking them into the tile's SDC relaxes hold at
       the ports where nearly all of the tile's hold cells stand.
     - serious
     - Sign-off and the repair keep the budgets; the delivered windows are
       read only by the estimate in an added tile pass, after the first top
       of the release.
     - the budget-window check (``make flat-windows``) and the tile's
       windows stage, which refuses a window narrower than its budget
       (``make windows-tile-selftest``)
     - in force: sign-off and repair keep the budgets, the windows stage refuses a narrower window; with the windows of the first 1.8 top it found no end below zero
   * - J8
     - no tile path lies under none of the top's metal
     - The top's M6 and M7 straps stand every 5.4 um over the whole core, so
       the only windows free of top metal are about 2 by 5 um.
     - serious
     - The reference is a real tile path of at least 300 ps, timed with no
       coupling in the control without the top's fill, against the tile
       alone extracted with the top's straps over it.
     - the flat trust check and its failing cases (``make
       flat-coupled-selftest``)
     - passed on the 1.8 flat layout: control +1.73 % pairs and +0.60 % coupled capacitance, reference path 681.5 ps within 0.1 ps of the tile under the straps; its failing cases fail
   * - K1
     - after a register-ring reset of one core, that core or the next pairs
       every later header with the wrong data byte
     - Core ``k`` forwards a header (write, ``hops`` 0, ``POSITION``) to core
       ``k+1``, and its reset drops the data byte. Core ``k+1`` takes the
       header of the host's repeat as the data byte and its data byte as a
       header, and stays out of step until its own reset. A reset core that
       had taken a header likewise takes the data byte that follows its
       release as a header.
     - serious
     - A frame's two bytes come in consecutive cycles with at least one idle
       cycle between frames, and a core takes a byte as a data byte only in
       the cycle after a header, so a header without its data byte is a lone
       byte that every core and the host drop. Made on the routed release
       1.8 top by a metal-only ECO.
     - ``test=reset_cfg``, whose cut-frame part resets a model node ahead of
       the core under test and the core under test itself, each in the
       gapped and the consecutive form
     - fixed in release 1.9: the cut-frame part of ``test=reset_cfg`` fails on
       release 1.8's register ring and passes on release 1.9's in both
       simulators, and whole sign-off of ``b37872e`` passed at both levels
       (``runs/release_1.9.rst``)

The status column gives the state after the whole sign-off runs of a clean
checkout of ``8c19f12`` (``runs/signoff.rst``), for E1 of release 1.1, and for
P1 and P2 of release 1.2, whose whole sign-off is open on two goals of the
tile that no RTL change of the release touches.
