Equivalence of the placed netlist
=================================

CI proves the last netlist of the flow, the placed one with scan flops and
repair buffers, equal to the RTL. The first job listed the five clocks, held
``scan_en`` at 0 and named no reset. After 16 minutes the checker gave no
answer, which fails the target: it found no relation between the
registers, left 7,119 reference registers unknown, and asked for the reset.
Without a reset the placed netlist may start in states that the RTL never
reaches, such as the lane FIFO pointers apart from their synchronized
copies.

The job now names all four resets (``rst_core_n``, ``rst_cfg_n``,
``rst_fa_n`` and ``rst_fb_n`` held low together at the start). The same
netlist was then proved equal in about 30 s.

=========================== ================= ==============
Job                         Result            Time
=========================== ================= ==============
no reset named              no answer         16 min 50 s
four resets named           equivalent        about 30 s
=========================== ================= ==============

What the proof leaves out:

- it starts from all four resets asserted at once, so states reached only
  after one domain's reset alone are not covered by it (the testbench
  covers each reset alone),
- glitches on clocks and resets are not looked for, because the design has
  several clocks,
- shift mode is not compared (``scan_en`` is held at 0), and the scan chains
  are not stitched yet,
- the SRAMs are compared at their pins only.
