First synthesis of both levels
==============================

The first complete RTL of the tile and the top (three-stage reset
synchronizers, tiles as black boxes at the top) was synthesized at SS with LVT
and RVT cells and the functional constraints, once with two accumulator banks
per MAC and once with one. The run decides nothing by itself. It gives the
cell counts from which ``ACC_BANKS`` is chosen.

Commands
--------

Two banks, from the checkout::

    make synth-tile synth-top

One bank, from a copy of the RTL in a build folder, so that
``rtl/age_config.vh`` stays untouched::

    mkdir -p build/c1/banks1 && cp -r rtl build/c1/banks1/
    sed -i 's/ACC_BANKS = 2;/ACC_BANKS = 1;/' build/c1/banks1/rtl/age_config.vh
    make synth-tile synth-top SYNTH_RTL_DIR=build/c1/banks1/rtl SYNTH_BUILD=build/c1/banks1

Results
-------

Counts are standard cells. The top's count leaves out its eight tile
instances and its eight ``fakeram_256x64`` macros (5,503.8 um2 together).
No SLVT cell was offered, so none was used.

.. list-table::
   :header-rows: 1

   * - level
     - ``ACC_BANKS``
     - cells
     - registers
     - cell area (um2)
     - estimated slack at 893 ps
   * - tile
     - 2
     - 11,899
     - 2,838
     - 1,915.9
     - +2 ps
   * - tile
     - 1
     - 10,748
     - 1,812
     - 1,601.2
     - +3 ps
   * - top
     - 2
     - 10,939
     - 5,051
     - 2,029.0
     - +1 ps
   * - top
     - 1
     - 10,954
     - 5,051
     - 2,029.3
     - +7 ps

With eight tiles the totals are 106,131 cells for two banks
(8 x 11,899 + 10,939) and 96,938 for one (8 x 10,748 + 10,954). Both lie far
below the planned 220,000, because the tile comes out at less than half of
its planned 26,000 cells. The second bank costs each tile 1,026 registers
(its 1,024 shadow bits among them) and 1,151 cells.

The slack is the synthesis estimate of the layout, with ideal clocks of zero
latency so that port budgets count from the registers as sign-off counts
them. The tile's latest paths run through the multipliers (input register to
product register) and through the accumulator adders into the shadow bank.
The top's run through the inject skid buffer's count, whose enable fans out to
its 128 data bits.

A first run of the top missed by 25 ps, on the reset gating of
``cw_in_credit`` from the last stage of ``u_rst_sync``. Synthesis had counted
its estimate of the clock tree (about 160 ps) against every output budget,
which sign-off does not do. With the tree at zero latency the same path had
114 ps to spare. The RTL has since moved that gating onto a synchronizer stage
of its own.

Decision
--------

``ACC_BANKS`` stays at 2. Its total (106,131) lies nearer 220,000 than the
total with one bank, and only two banks meet the goal of 2,048 cycles per
block, since one bank stops the array for the drain. No logic is added to
reach the planned size.

Not checked
-----------

* Timing after placement, and hold, which synthesis does not time.
* The share of SLVT cells, which is 0 here. Whether the layout needs SLVT to
  close is open.
* Equivalence of the one-bank netlists, and of the top, which has no
  equivalence target yet. The two-bank tile netlist is proved equal to its
  RTL by ``make equiv-tile``.
