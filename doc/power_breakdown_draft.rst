Full-load power and the macro clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Full-load power must be at most 90 mW, as the sign-off power check computes
it on the workload at TT. Release 1.3 draws 123.2 mW there, 88.6 mW of it in
the macros and 34.6 mW in standard cells (run b1 in the run table).

Most of the macro power is clock pins toggling in cycles in which the macro
does nothing. The kit's views charge a macro clock pin 1.345 pJ on each edge
with no condition on the enable, so every pin costs 2.69 pJ a cycle, which
is 2.69 mW on ``clk_smp`` and 1.07 mW on ``clk_acq``. At full load every
macro is clocked in every cycle, but only the coefficient table is enabled
in every cycle. The others act in a few hundred of the 71,650 cycles of the
power window.

.. list-table:: Cycles with the access enable high in the power window of the workload (run b1)
   :header-rows: 1

   * - Macro
     - Enable
     - Channel 0
     - Channel 1
   * - coefficient table
     - ``ce_in``
     - 71,650
     - 71,650
   * - pattern table (byte offsets 0 to 63 of each frame)
     - ``ce_in``
     - 704
     - 832
   * - each history bank
     - ``ce_in``
     - 211 to 214
     - 173 to 174
   * - each record FIFO macro, write side
     - ``wen_in``
     - 257
     - 167
   * - each record FIFO macro, read side (of 28,614 ``clk_acq`` cycles)
     - ``ren_in``
     - 257
     - 167

We therefore gate every macro clock pin except the coefficient table's: the
pattern table, the four history banks, and the write and read clocks of both
record FIFO macros. That is nine gates a channel and 18 in all. Each gate's
enable is the macro's own access enable (``ce_in``, or ``wen_in`` and
``ren_in`` of the register file), so the gated pin sees an edge only in a
cycle in which the macro reads or writes, and every access behaves as
before. Each gate's test enable is ``scan_mode``, as at the root gates, and
the macro enables stay held off in shift mode. These are access gates below
the scheduled branches. The idle gating at the root of each channel's tree
does not change.

.. list-table:: Macro power on the workload at TT, release 1.3 and expected with the 18 gates (mW)
   :header-rows: 1

   * - Macros
     - Count
     - Clock pins, 1.3
     - Clock pins, gated
     - Leakage, read data nets and enables
     - IR stand-in
     - Total with the gates
   * - coefficient table
     - 2
     - 5.380
     - 5.380
     - 0.452
     - 6.000
     - 11.832
   * - pattern table
     - 2
     - 5.380
     - 0.058
     - 0.260
     - 3.000
     - 3.318
   * - history bank
     - 8
     - 21.520
     - 0.058
     - 1.033
     - 24.000
     - 25.091
   * - record FIFO macro
     - 4
     - 15.057
     - 0.064
     - 0.518
     - 6.000
     - 6.582
   * - all
     - 16
     - 47.337
     - 5.559
     - 2.261
     - 39.000
     - 46.820

The IR stand-in is the 39 mW of macro power that IR analysis assigns by
macro type (`Floorplan`_). Sign-off adds it to each macro's power as well,
so it is part of the figure that the goal applies to, and no gate changes
it. The views alone give 2.8 to 3.9 mW a macro at full load.

The gates remove 41.78 mW of the 41.96 mW on the gated pins, so we expect
the block at about 81.5 mW on the workload, 8.5 mW under the goal. The gates
hang where the 17 twin buffers that clock the early macros stand today.
Those buffers draw 0.37 mW, and we expect the standard-cell power to change
by less than that. The rest of the margin is for the gates' enable logic and
for the changes that a new placement and clock tree bring.

Two further measures were weighed against the same breakdown.

.. list-table:: Expected saving of each measure on the workload at TT (estimates)
   :header-rows: 1

   * - Measure
     - Saving
     - Decision
   * - gate the 18 macro clock pins on their access enables
     - 41.8 mW
     - taken
   * - gate the coefficient tables' clocks on symbol valid
     - 1.3 mW
     - left out
   * - hold the macros' address and data inputs while disabled (operand
       isolation)
     - under 0.01 mW in sign-off's figure
     - dropped

Symbol valid is high in 75.0% of cycles at 750 MBd, so a gate on it would
keep 4.04 mW of the coefficient tables' 5.38 mW. That gate would sit on the
early branch that the coefficient read is scheduled on, where its enable
path has the least time, and the goal is met without it.

The views charge 0.013 pJ for each transition of an address or data pin,
and sign-off charges none of it on pins that a view declares as a bus. On
the 14 gated macros those pins would come to 0.06 mW in the views, and the
cells that drive all their inputs switch 0.011 mW in all. Holding these
inputs therefore saves almost nothing, and operand isolation is not used.

Every macro figure in this section is an estimate on the kit's typical-only
views. Their clock power does not depend on the enable, which is what makes
the gates pay. A compiled SRAM whose clock power falls while it is disabled
would save less.

Idle power of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Measured on release 1.3, the clock network takes 12.05 mW at full load,
34.8% of the standard-cell power, against the 55% assumed above. Idle
standard-cell power is 2.40 mW, 6.94% of full load.

.. list-table:: Release 1.3 at TT, standard cells and macros as OpenSTA computes them without the IR stand-in (mW)
   :header-rows: 1

   * - Part
     - Idle
     - Full load
   * - clock network
     - 1.09
     - 12.05
   * - registers
     - 0.87
     - 14.28
   * - combinational
     - 0.45
     - 8.30
   * - macro clock pins
     - 4.30
     - 47.34
   * - macro leakage
     - 2.06
     - 2.06

At idle the macro clock power is the read clocks of the four FIFO macros,
because ``clk_acq`` keeps running while ``match`` stops the write side.
With the gates, ``ren_in`` stays low while no record flows, and idle macro
power falls to the leakage. The idle limit counts standard cells only, and
the gates change their share by less than 0.1 of a percentage point.
