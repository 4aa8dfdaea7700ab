r15: release 1.2 rebuilt, the repeat of routing, ECO and GDS
============================================================

Run r15 is ``make signoff RECORD=1 NUM_CORES=7 SIGNOFF_CORES=7`` in a clean
clone of commit 7c41220 inside the project folder, with ``build/`` linked to
an empty folder. The commit holds release 1.2's design and flow and adds
only the locked limits of the first ECO. It is the base of ECO 1 (run
r16), and it shows whether the stages after global route repeat, which
release 1.2 left open (run r14 was stopped for lack of memory). Nothing else
routed beside it: the ECO's trial routes ran only between its routers.

Repeat
------

Every database of r15 is byte-equal to run r13's, from ``1_synth.odb``
through ``8_grt.odb``, ``9_route.odb``, the three ECO rounds with their
global-route databases, ``9_eco_last.odb`` and ``10_final.odb``. The DEF and
the netlist in ``results/`` are equal too. The SPEF differs only in its
``*DATE`` line. The GDS has the same 11,282,444 records, and only the time
stamps of its library and structure headers (BGNLIB and BGNSTR) differ.

``make handoff RUN=r15`` on r15's build passed (14 files). Against
``runs/r13_handoff_MANIFEST`` (``runs/r15_handoff_MANIFEST``):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Against run r13
   * - ``edenton_trg.lef``, ``edenton_trg.v``, ``skew_schedule``,
       ``edenton_trg_func_slow.lib``, ``edenton_trg_shift_slow.lib``,
       ``edenton_trg_shift_fast.lib``
     - equal (size and SHA-256)
   * - ``edenton_trg.gds``
     - same size, time stamps only (above)
   * - ``edenton_trg.spef``
     - one byte shorter, the date line only
   * - the four SDCs
     - equal past their first line, which names the run
   * - ``edenton_trg_func_fast.lib``
     - same size and the same lines in another order: the two timing
       groups of ``acq_rst_n`` (against ``hclk`` and ``clk_acq``) are
       written the other way round. ``write_timing_model`` orders them as
       it meets the clocks, and the database it read is equal.
   * - ``integration.rst``
     - the notes at commit 7c41220 carry one sentence more than at 930a228
       (the scan shift check of r13), so it differs

So release 1.2 repeats through detailed route, the ECO, the final database
and the GDS at seven threads, and no stage needed a fix. The release is not
re-issued as 1.2.1, and ECO 1 starts from r15's final database, which is
r13's.

Time and sign-off
-----------------

r15 reached the GDS in 2 h 56 min 34 s (r13: 2 h 58 min 43 s), with global
route done at 23 min 36 s, detailed route in 45 min 36 s, the three ECO
rounds in 1 h 43 min 24 s (34:33, 34:27 and 34:24, each to its routed
database) and final and GDS in 3 min 58 s.

.. code-block:: text

   SIGNOFF PASS edenton_trg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed, since the clone lies inside the project folder. The
record check wrote the 16 figures to ``runs/signoff.csv``, equal to run
r13's. Every own check passed with r13's figures: clock check (insertion
263.3 / 204.0 / 174.0 ps, skew 34.1, 18.3 and 7.0 ps at SS), hold buffers
2.40%, SLVT 5.80%, scan shift through 16 chains, loop latency 12 cycles,
idle power 6.94%, and each check's bad input.
