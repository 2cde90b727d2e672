Net-by-net slew repair in the ECO
=================================

The whole sign-off of commit ``402de7d`` left electrical open on 10 pins
over the 0.75 ns slew limit at ss_100C_1v60, on six nets that the ECO's
general limits repair had left after it took its third round back. The
router's own extraction reproduced sign-off's list once the vias were given
the kit's published cut resistances (mcon 9.3, via 4.5, via2 and via3 3.41,
via4 0.38 ohm), which the technology LEF leaves out. The worst pin then read
1.29 ns in both.

================================ ======== ============================= ========
Net                              Wire     Driver                        Slew
================================ ======== ============================= ========
buf_4 to buf_4 across the west   1,768 um load_slew12165 (buf_4)        1.29 ns
column's middle SRAM
buf_2 from the south edge to two 590 um   load_slew12198 (buf_2)        0.93 ns
loads 410 um north
o221ai_1 to a buffer             77 um    _27478_ (o221ai_1)            0.90 ns
nor4_4 to a buffer               167 um   _47324_ (nor4_4)              0.82 ns
clock net to six leaf buffers    2,375 um clkbuf_3_1__f__00669_         0.78 ns
on both sides of an SRAM                  (clkinv_16)
================================ ======== ============================= ========

The two long data nets and the clock net lay mostly on met1 and met2. At
their widths met3 and met4 have about a sixth of the resistance per micron.

Fix
---

``flow/slew_repair.tcl`` now runs in the ECO's functional session after the
limits repair. It takes the nets with a pin over 0.70 ns on the maximum RC
extraction with the cut resistances, and for each:

- a net longer than 300 um is held to met3 and met4 and routed again;
- a driver with a stronger size of its function grows to about twice its
  drive;
- a data net whose driver is the strongest size gets a buffer, beside the
  driver if the net is short, else half-way to its loads once the net lies
  on the upper layers. Clock nets never get a buffer.

Each round is placed, routed in detail and extracted again. On the flow's
layout of commit ``d59ceb8`` the first round took 15 nets, the second 3, and
the third found none over 0.70 ns::

  round 1: 15 net(s) over 0.70 ns at ss_100C_1v60
    net12105 (1768 um): upper layers, load_slew12165 sky130_fd_sc_hd__buf_4 to sky130_fd_sc_hd__buf_8
    _23924_ (167 um): sky130_fd_sc_hd__buf_4 beside _47324_ (sky130_fd_sc_hd__nor4_4)
    clknet_3_1__f__00669_ (2375 um): upper layers
    ...
  round 2: 3 net(s) over 0.70 ns at ss_100C_1v60
    _23701_ (383 um): sky130_fd_sc_hd__buf_4 half-way from _47101_ (sky130_fd_sc_hd__xor2_4)
  round 3: 0 net(s) over 0.70 ns at ss_100C_1v60

Result
------

``make finish THREADS=8`` built the layout, and ``signoff run
signoff/cdec.toml -j 8`` judged it with the slew row taken out of
``signoff/pending``:

=================================== ============== ==============
Figure                              Before         After
=================================== ============== ==============
Pins over the slew limit, ss        10             0
Setup, func, ss_100C_1v60           +0.436 ns      +0.417 ns
Hold, shift, ff_n40C_1v95           +0.013 ns      +0.013 ns
clk_core insertion, max (ss)        4.109 ns       3.972 ns
clk_core skew (ss)                  0.500 ns       0.362 ns
Router violations, DRC markers      0, 0           0, 0
Power, workload                     54.0 mW        54.0 mW
=================================== ============== ==============

Electrical, slack, clocks, routing, DRC, LVS, IR drop and power passed. The
clock net taken to met3 and met4 fed the latest clk_core registers, so the
insertion fell by 0.14 ns. That run's gate-level simulation failed on
``registers``, and its mutant figure (30 of 30) is not valid: the new
``registers`` case was written into the working tree while the run went on,
so runs compiled before it read the new case with the old testbench. The
clean-checkout run in ``final-signoff.rst`` is the one that counts.
