r17: SRAM access gates, first full run
======================================

Run r17 is ``make signoff RECORD=1 NUM_CORES=7 SIGNOFF_CORES=7`` in a clean
clone of commit 93b19c0 with an empty build folder. It is the first run
with the 18 SRAM access gates (specification, SRAM access gates) and with
ECO 1's fix folded into the sources. It reached the GDS in 2 h 57 min and
gave ``SIGNOFF PASS edenton_trg: 28 passed`` (not applicable: frozen,
antenna, rebuilt, levels, faults, record). Every own check passed.

The gates
---------

Each gate is an ``ICGx8DC`` at SLVT placed at its macro's clock pin and
driven by a copy of the buffer that drove the macro's scheduled net (the
twin). The tree script moves the twin one level up where its arrival would
otherwise come more than half an upper buffer's delay after the plan, and
never onto a root net, which put 14 of the 18 twins one level up. The three
trials of the gate's place that led to this are in :doc:`c2_access_gate_trials`.

Before and after
----------------

Release 1.3 is run r16 (:doc:`r16_eco1_release_1_3`) with its breakdown
(:doc:`b1_power_breakdown`). Power is sign-off's, on the workload at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (release 1.3)
     - r17
   * - power on the workload (mW)
     - 123.23
     - 81.62
   * - macros, of which the IR stand-in 39.0 (mW)
     - 88.60
     - 46.82
   * - standard cells (mW)
     - 34.63
     - 34.80
   * - setup func SS (ps)
     - +37.2
     - +26.6
   * - hold func SS / TT / FF (ps)
     - +25.4 / +16.4 / +9.8
     - +31 / +17 / +7.3
   * - hold shift SS / FF (ps)
     - +6.9 / +10.0
     - +16 / +7
   * - worst FF hold at a macro input (ps)
     - +10.1
     - +9.8
   * - static IR drop, worst rail
     - 1.20%
     - 0.60% (4.19 mV)
   * - IR drop at the macros' supply pins (mV)
     - 2.1 to 8.4
     - 0.8 to 4.2
   * - clk_smp insertion at SS, nominal tree (ps)
     - 263.3, 246.9
     - 270.0, 249.9
   * - skew clk_smp / clk_acq / hclk at SS (ps)
     - 34.1 / 18.3 / 7.0
     - 36.1 / 7.9 / 6.4
   * - hold buffers, SLVT, idle power
     - 2.40%, 5.80%, 6.94%
     - 2.16%, 6.47%, 6.86%
   * - synthesized cells, timed endpoints
     - 73,031, 49,114
     - 72,827, 47,720

The gating checks have room: at least +422.8 ps of setup at SS and
+101.5 ps of hold at FF on the gates' enables. In shift mode the enables are
held off by case analysis, so the gates pass ``scan_clk`` on their test
enable and have no gating check.

The macro figures come from ``make macro_pins`` and ``make macro_ir``, run
by hand on r17's build after the run, since both targets were added after
commit 93b19c0. The route before the ECO stages had +26.9 ps of setup and
+2.2 ps of hold at FF, and the functional ECO round added 55 hold buffers.

Stage times (minutes from the start): synthesis 2, placement 14, clock tree
19, global route 29, detailed route 72, functional ECO 104, ECO 137, last
ECO 173, final 175.

Not done
--------

``signoff run --release`` on r17's build was stopped unfinished when the
session ended, and the hand-off views were not written. The machine was
then replaced and the build folder lost. r17's RTL also holds the record
builder's end-status fault that run r18 fixes (:doc:`r18_release_1_4`), so
release 1.4 is built from r18 and r17 is kept as the record of the gates'
first closure.
