b1: power breakdown of release 1.3 on the workload
==================================================

Sign-off gives release 1.3 123.2 mW on the workload at TT (run r16), and
88.6 mW of it in the 16 macros. Before the macro clock gates of release 1.4
are built, we wanted to know where that macro figure comes from and how much
of it a gate can remove. Run b1 splits sign-off's figure without a new
simulation or sign-off run. It reads r16's sign-off folder (``build/signoff/eco1`` of
r16's build): the per-instance power that sign-off wrote, the macro views it
read, the workload's pin activity over the power window, and the final
database for connectivity. The window runs from 72,929 to 144,579 ns, which
is 71,650 ``clk_smp`` cycles and 28,614 ``clk_acq`` cycles (the bench runs
``clk_acq`` at 2.504 ns).

.. code-block:: text

   make -f scripts/power_breakdown/Makefile.fragment power_breakdown \
       POWER_RUN=/var/cache/edenton_r16/build/signoff/eco1        (commit a7c1164, 50 s, one thread)

   PASS power_breakdown: 123.231 mW (sign-off 123.231 mW), macros 88.598 mW, standard cells 34.633 mW, within 0.000%

Where the macro power goes
--------------------------

The 88.6 mW is mostly two things, and neither is an access. The kit's views
charge every clock pin 1.345 pJ on the rising edge and 1.345 pJ on the
falling edge, flat over slew, with no ``when`` condition. Each clock pin
therefore costs 2.69 pJ a cycle whether its enable is high or not, which is
2.690 mW at 1 GHz and 1.074 mW on a read clock at 400 MHz. The 20 clock pins
come to 47.34 mW, so the estimate of about 47.4 mW from the views holds.

The other 39.0 mW is not in the views at all. The limits give
``power.macro_mw`` (3.0 mW for each ``fakeram_256x64`` and 1.5 mW for each
other macro) as the stand-in macro power for IR drop, and sign-off adds it to
each instance's power as well, as its note on the power check says. Ten
``fakeram_256x64`` (coefficient tables and history banks) and six others give
30 + 9 = 39.0 mW. This is the 39 mW that the release 1.4 plan had put in pin
toggles, and no gate changes it.

.. list-table:: Macro power by kind (mW, sign-off's figure)
   :header-rows: 1

   * - Kind
     - Count
     - Clock pins
     - Enables
     - Read data nets
     - Leakage
     - ``macro_mw``
     - Total
   * - coefficient table
     - 2
     - 5.380
     - 0.000
     - 0.194
     - 0.258
     - 6.000
     - 11.832
   * - pattern table
     - 2
     - 5.380
     - 0.001
     - 0.001
     - 0.258
     - 3.000
     - 8.639
   * - history bank
     - 8
     - 21.520
     - 0.001
     - 0.001
     - 1.031
     - 24.000
     - 46.553
   * - record FIFO
     - 4
     - 15.057
     - 0.001
     - 0.001
     - 0.516
     - 6.000
     - 21.574
   * - all
     - 16
     - 47.337
     - 0.002
     - 0.197
     - 2.062
     - 39.000
     - 88.598

Of the clock pin power, 43.040 mW is on the 16 ``clk_smp`` pins and
4.297 mW on the 4 ``clk_acq`` read pins of the record FIFO.

The integration notes give 4.3 to 5.9 mW in each macro. That agrees with
sign-off's per-instance figure (4.32 mW for a pattern table, 5.39 mW for a
FIFO macro, 5.82 mW for a history bank, 5.92 mW for a coefficient table),
but 1.5 or 3.0 mW of each is the stand-in. The views alone give 2.82 to
3.89 mW a macro, and 2.69 to 3.76 mW of that is the clock pins.

The read data pins (``rd_out``, ``rdata_out``) have no internal power in the
views. What sign-off charges to them is the switching of the nets they
drive, 0.197 mW, nearly all of it on the coefficient tables, which are read
every cycle. Every other input carries 0.013 pJ a transition, and the write
data's two ``when`` entries (``we_in`` high and low) carry the same energy,
so the condition changes nothing. Sign-off charges that energy on the
scalar pins (``ce_in``, ``we_in``, ``wen_in``, ``ren_in``) but not on pins
declared in a bus (address, write data, write mask). The per-pin sum of
Liberty energy times density matches every macro's internal power in
``instances.tsv`` without the bus pins to within 1.2e-7, and OpenSTA's power
trace on the same database lists input power for ``clk``, ``ce_in`` and
``we_in`` of a coefficient table and for none of its bus pins. With the bus
pins the views would add 0.160 mW, 0.101 mW of it on the coefficient tables.

The views that sign-off read differ from the kit's only in the read arc's
``timing_type`` (``combinational`` for ``rising_edge``), so their power
data are the kit's.

How often each macro acts
-------------------------

Over the window the coefficient table is enabled in every cycle, and every
other macro only in a few hundred. The counts below are the enable's duty
times the cycles of its clock in the window. ``ce_in`` counts reads and
writes together. The pattern table counts are 11 and 13 times 64, one read
for each byte offset from 0 to 63 of a frame.

.. list-table:: Cycles with the access enable high, of 71,650 ``clk_smp`` or 28,614 ``clk_acq`` cycles
   :header-rows: 1

   * - Macro
     - Enable
     - ``u_ch0``
     - ``u_ch1``
   * - coefficient table
     - ``ce_in``
     - 71,650
     - 71,650
   * - pattern table
     - ``ce_in``
     - 704
     - 832
   * - history banks 0 to 3
     - ``ce_in``
     - 212, 214, 211, 211
     - 174, 174, 173, 174
   * - record FIFO, each macro, write side
     - ``wen_in``
     - 257
     - 167
   * - record FIFO, each macro, read side
     - ``ren_in``
     - 257
     - 167

A history bank is thus enabled about once in 340 cycles in channel 0 and
once in 410 in channel 1.

Standard cells
--------------

The standard-cell split agrees with sign-off's clock, sequential and
combinational figures to the microwatt. The clock network is every cell that
a clock port reaches through cells other than registers and macros, which is
what sign-off counts as clock power. Its buffers include the 17 twins that
clock the early macros (0.368 mW).

.. list-table:: Standard cells by group (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock buffers
     - 1,364
     - 7.000
     - 4.975
     - 0.040
     - 12.015
   * - clock gates, scan muxes, root delay cell
     - 10
     - 0.015
     - 0.018
     - 0.000
     - 0.032
   * - registers
     - 11,311
     - 13.535
     - 0.720
     - 0.029
     - 14.285
   * - combinational
     - 65,039
     - 4.370
     - 3.828
     - 0.103
     - 8.301
   * - all (fill, decap and tap cells draw nothing)
     - 182,569
     - 24.920
     - 9.541
     - 0.172
     - 34.633

The clock network has no inverters. By unit, with each cell counted in the
unit of the first register or macro that it drives (as in the layout
picture), the equalizer leads among the logic.

.. list-table:: Standard cells by unit (mW)
   :header-rows: 1

   * - Unit
     - ``u_ch0``
     - ``u_ch1``
     - Both
   * - capture, interpolator, NCO, loop filter, detector, slicer, coefficient address
     - 2.111
     - 3.029
     - 5.140
   * - FFE
     - 3.038
     - 4.802
     - 7.840
   * - descrambler
     - 0.802
     - 0.852
     - 1.654
   * - PCS (4B3B and 80B/81B) and FCS
     - 0.498
     - 0.531
     - 1.029
   * - frame match and pattern table
     - 0.441
     - 0.437
     - 0.878
   * - history
     - 1.433
     - 1.422
     - 2.855
   * - record builder and record FIFO
     - 0.862
     - 0.861
     - 1.723
   * - registers and channel control
     - 0.658
     - 0.579
     - 1.237
   * - AHB slave and time stamp (block level)
     -
     -
     - 0.196
   * - clock network (block level)
     -
     -
     - 12.047
   * - cells that drive no register
     -
     -
     - 0.034

The report lists each unit separately. Channel 1's equalizer and
interpolator draw 2.4 mW more than channel 0's on this workload, which runs a
different link on each channel.

Idle
----

Sign-off's figure is full load only, and r16's sign-off folder holds no idle
activity, so the breakdown script does not give idle power. The idle power
check of r16 (``make idle_power`` on the same database and parasitics)
gives the split.

.. code-block:: text

   idle: total 8.769 mW, macros 6.366 mW, standard cells 2.402 mW, of which clock network 1.087 mW (45.2%)
   PASS idle_power: idle 2.402 mW of full load 34.633 mW, 6.94%, limit 15%

.. list-table:: Idle power of release 1.3 (mW, OpenSTA at TT, without ``macro_mw``)
   :header-rows: 1

   * - Part
     - Idle
     - Full load
   * - clock network
     - 1.087
     - 12.047
   * - registers
     - 0.870
     - 14.285
   * - combinational
     - 0.446
     - 8.301
   * - macro clock pins
     - 4.30
     - 47.34
   * - macro leakage
     - 2.06
     - 2.06

At idle the macro clock power is the four FIFO read clocks, since
``clk_acq`` keeps running while the ``match`` gate stops the write side.

What the macro gates can save
-----------------------------

Gating the 18 clock pins of the pattern tables, history banks and both sides
of the FIFO macros on their own access enables leaves each pin an edge only in
a cycle when its enable is high. On this workload that keeps 0.179 mW of
their 41.957 mW. On symbol valid the coefficient tables would keep 75.0% of
their clock power, since ``sym_valid`` is high for 0.7501 of the window in
both channels, and would save 1.34 mW.

.. list-table:: Release 1.3 and the expected power with the 18 macro gates (mW, estimates on the typical-only views)
   :header-rows: 1

   * - Part
     - 1.3 (sign-off)
     - With the gates
   * - gated macro clock pins
     - 41.957
     - 0.179
   * - coefficient table clock pins
     - 5.380
     - 5.380
   * - ``macro_mw`` stand-in
     - 39.000
     - 39.000
   * - other macro power (leakage, read nets, enables)
     - 2.261
     - 2.261
   * - standard cells
     - 34.633
     - 34.6, within the twins' 0.37 mW
   * - total
     - 123.231
     - about 81.5

The specification's Power section derives the goal and the measures from
these figures.

Not checked
-----------

No gate was built and no sign-off was run, so the second column is an
estimate. It assumes that a gate passes exactly the cycles in which its
enable is high and leaves the standard cells as they are apart from the
twins it replaces. All macro figures rest on typical-only views whose clock
power does not depend on the enable. A compiled SRAM that draws less clock
power when disabled would save less. Glitch power is not in sign-off's
activity. The bus-pin finding is what the installed OpenSTA does and may
change with its version, in which case the script's per-pin match fails
rather than passes. The script's four bad inputs each gave their FAIL line
(``make -f scripts/power_breakdown/Makefile.fragment power_breakdown_bad``),
but it has not yet run on a ``build/signoff/full`` of ``make signoff``.
