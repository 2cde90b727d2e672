Testbench history
=================

This record keeps how the testbench's run time, coverage and mutant figures
moved as its cases were added, from the first bench of ``53ac4f0`` to the
whole-frame stall of ``83ee602``. The figures of the bench as it stands are
in ``doc/verification.rst``, and those of the whole sign-off runs in
``clean-signoff.rst``.

Run time
--------

These sums, measured at ``027e676`` and ``ed2c661``, are of all runs one
after another on the sign-off build. The first set of cases took 1,290,231 core cycles: 72.9 s with the kit's SRAM
model, 45.2 s with the zero-delay model and 36.8 s with idle lane clocks
held low between whole bursts. The kit's model costs so much because each
of its delayed assignments needs a timed process under ``--timing``. The
final set (short symbols at the real rate, the wait for a paused lane's
junk, the larger ``overrun`` entry, gaps from the decoder's pace, an end
after 1,000 quiet cycles, and ``registers``) took 1,228,170 core cycles and
43.5 s, and 1,228,178 cycles and 46.1 s when measured again at a load
average of 12 against 8.
Nearly the same set without its last four checks took 39.5 s at the lower
load. The time-out case of ``ed2c661`` raised the bench to 1,486,002 cycles
and 51.4 s, and ``review_cases`` from 5.2 to 13.7 s, of which about 3.7 s
is the silence and the symbols up to the next phase reference and about 4.5
s the 16 CIFs before a frame is clean again.

With the directed checks of ``a667a1b`` the runs took 1,567,173 core
cycles. A profile of instruction counts over the twelve runs put about
815,000 of them in the waits while the decoder runs, and about 20 s in
bursts at the core rate, where a core cycle holds two core edges, four lane
edges and four lane data changes. A bench that changed the lane pins at the
edge itself with a nonblocking assignment, and let the lanes rest through
``rst_cfg_n``, cut the instruction count by 13.6% and the summed time from
51.6 s to 46.5 s (means of four back-to-back pairs). It was not taken. It
still missed 40 s, and pins that change at the capturing edge lean on the
order of evaluation inside one time step, which the gate-level runs were
not checked against.

On the bench of ``ba222e3`` only the design and bench checks ran, five
times in a row on an otherwise idle machine. The sums were 49.5, 30.4,
39.0, 38.2 and 32.2 s, a median of 38.2 s. The first came right after a
whole run of the mutants and gate simulation checks had ended, and why it
took longer was not found.

Cost of each case
-----------------

Each case ran alone against the bench before it, in turn on one build,
three to six times each, except the lane pause, which was only profiled.
Core cycles are as the bench prints them, with the model's estimate after
the change in parentheses. Instruction counts compare only within a row,
because the builds differ.

===========  ======================  ============  ============================  ============  ============  ===========================
commit       case                    run           core cycles (estimate)        instructions  alone (s)     sums (s), before / after
===========  ======================  ============  ============================  ============  ============  ===========================
``ba222e3``  lane pause              lane_faults   +5,222 (+5,292)               +10.7%        about +0.2    41 / 45 to 47
``88b23cb``  FIB cut                 overrun       249,479 to 274,879 (284,133)  +8.1%         5.14 to 5.37  32.1 to 33.3 / 32.7 to 33.9
``88b23cb``  cuts at a CIF boundary  overrun       274,863 to 286,433 (295,649)  +6.2%         5.84 to 5.76  31.9 to 37.3 / 34.4 to 41.2
``2bedbd0``  lost FIC symbols        fic_crc       64,639 to 131,807 (136,414)   +95%          1.52 to 2.25  29.6 to 31.3 / 30.6 to 32.3
``346b01f``  loss of symbol 3        fic_crc       131,807 to 176,593 (183,456)  +38%          1.56 to 2.08  24.0 to 33.9 / 23.8 to 29.0
``fe5fa0a``  silence after 76        review_cases  392,209 to 726,515 (749,594)  +65%          5.31 to 8.61  24.4 to 27.5 / 27.3 to 41.3
``e03a46b``  burst after 76          review_cases  726,515 to 755,023 (780,350)  n/a           8.51 to 9.00  24.6 to 31.0 / 25.3 to 36.1
``c16ac7c``  early phase reference   review_cases  755,023 to 774,553 (801,104)  n/a           8.94 to 9.38  25.2 to 26.6 / 25.8 to 26.9
``1cad3ed``  lane B reset            resets        87,325 to 167,589 (173,484)   +83%          1.33 to 2.54  32.6 to 46.1 / 32.0 to 44.0
``83ee602``  whole-frame stall       overrun       286,443 to 334,061 (347,173)  +19%          3.65 to 4.41  27.5 to 33.2 / 27.8 to 30.6
===========  ======================  ============  ============================  ============  ============  ===========================

The last column gives the range of the sums of the twelve runs in the
sign-off bench check, one to nine checks each side. They moved with the
load of the machine more than with any case. After the silence after
symbol 76 a fifth check beside a single run of ``review_cases`` read
47.9 s, and the sign-off run of lock, design, bench, coverage and mutants
with two profiling runs beside it 50 s, so that bench summed 27 s to 50 s.
The lane B reset was measured at a load average of 7 to 12, the
whole-frame stall at about 2. In the sign-off runs of lock, design, bench,
coverage and mutants the bench summed 27.8 s after the lost FIC symbols,
29.0 s after the loss of symbol 3 (``fic_crc`` 2.3 s), 32.9 s after the
burst after 76 (``review_cases`` 9.6 s) and 25.7 s after the early phase
reference (``review_cases`` 9.2 s). The builds differ by a few cycles: the
one of the CIF-boundary cuts printed 16 cycles fewer for the old
``overrun`` than the one of the FIB cut, and the one of the whole-frame
stall 10 more.

Coverage and mutants
--------------------

- The mutants check's Yosys read lost the depuncturer's write to
  ``step_soft[3*gathered +: 3]`` whenever ``gathered`` was 1 or 2, which the
  simulator kept, so three runs failed there until ``7c78236`` placed the
  value by a compare per slot.
- On that RTL the check caught 25 of 30 (83.3%, bar 85%) and 12 of 20 in
  control logic (60%, bar 70%). Three checks were added for survivors and
  each was seen to catch its mutant on the same mutant build, which gave
  the figures of ``rtl-freeze.rst``. Coverage there read 1,803 of 1,824
  lines and 655 of 668 branches.
- The case of ``fic_crc`` before ``e215bd1`` passed on the ``init_step``
  mutant. With the sign errors coverage read 1,793 of 1,814 lines (98.8%)
  and 656 of 668 branches (98.2%).
- The FIB cut of ``88b23cb`` raised coverage to 1,796 of 1,814 lines
  (99.0%) and 658 of 668 branches (98.5%), as the CRC checker took an abort
  in an FIC codeword and the pass sent the descriptor of an owed FIC
  codeword. The mutants stayed at 29 of 30 and 18 of 20, and the bench
  check summed 30.1 s with ``overrun`` at 4.5 s. With the cuts at a CIF
  boundary the check of lock, design and bench summed 29.4 and 34.2 s with
  4 threads and failed on ``overrun`` both times, until ``4adaa62`` kept
  the cut symbol's table. The run of lock, design, bench, coverage and
  mutants then passed with the same figures, the bench at 36.1 s.
- The burst after symbol 76 of ``e03a46b`` first sent symbol 76 short. The
  burst was then lost in frame sync as well, and with the first ``STATUS``
  read left out the ``resync`` mutant passed, so ``95c7d44`` made symbol 76
  whole.
- The whole-frame stall was not run through coverage and mutants at its own
  commit, only in the whole run of ``4914728``.
- The owed counts and the diagnostic read of ``a1cdc65`` brought four
  cases that run as the sign-off's extra bench. Its run summed 36.5 s for
  the twelve runs, and read 99.1% of lines and 98.5% of branches and 29 of
  30 and 18 of 20 mutants with the extra bench. Without ``owed_saturation``
  the draw's mutant of the FIC count's saturation compare survived (28 of
  30 in the run before it).
- The same bench in the sign-off run of ``31ee4b0``, where only the flow
  had changed, summed 40.8 s for the twelve runs on the same machine, and
  read the same coverage and mutant figures.
