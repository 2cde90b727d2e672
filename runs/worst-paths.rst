Worst paths of the final layout
===============================

The block closes ``clk_core`` at 12.207 ns, with ``clk_cfg`` at twice that
period and the two lane clocks at 24.414 ns. The sign-off reports the worst
paths of each path group. This record adds the worst setup path at
ss_100C_1v60 and the worst hold path at ff_n40C_1v95 of each class of path
that the specification names, on the signed-off layout. It is a record
and holds nothing to a limit.

Database and run
----------------

The paths come from the release run (``make release`` in a clean clone of
commit ``a096340``, ``clean-signoff.rst``), whose final DEF has the
SHA-256 ``1636b31948cb407b...``, with that run's own extraction (maximum
RC rules at ss, minimum at ff) and the constraints of that commit. The
release run wrote them with ``make worst-paths`` after its sign-off. The
same target, run first at ``993c172`` on the final database of the clean
run of ``4914728``, which has the same DEF, gave the same four tables byte
for byte. The four sessions took 1 min 45 s on 8 threads.

Each session times one mode at one corner:

- It reads the technology, cell and SRAM LEF of the flow, the final DEF,
  the kit's cell Liberty of the corner and the kit's typical SRAM Liberty.
  Paths through the SRAMs therefore rest on the typical view with the SDC's
  10% derate, and their figures are estimates, marked "est." below.
- It reads the sign-off SPEF with the divider named in the file, sets the
  clock tree as built and reads the mode's SDC, with every clock
  propagated.
- Each class is named by the instances of the final netlist. Paths that end
  at register inputs leave out the scan inputs (``SCD``, ``SCE``) and the
  lockup latches, because the func mode times the scan paths too, with
  ``scan_en`` held low.
- The worst path of a class is the first in slack order over all path
  groups.

``build/paths/MODE_CORNER.rpt`` holds each worst path in full,
``MODE_CORNER.tsv`` one row per class, and ``MODE_CORNER.sdc`` the
constraints as the timer holds them.

The worst path of each session is that of the sign-off's own reports
(``build/signoff/cdec/timing/MODE/CORNER/``), with the same startpoint and
endpoint, so the sessions time the layout as the sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 12 56

   * - mode
     - check
     - this record
     - sign-off
     - path
   * - func
     - setup, ss
     - +0.520 ns
     - +0.520 ns
     - ``fb_sym`` to ``u_lane_b.pref_fall$_DFF_NP0_``
   * - func
     - hold, ff
     - +0.087 ns
     - +0.087 ns
     - ``axi_awaddr[2]`` to ``u_regs.write_word[0]$_DFFE_PP0P_``
   * - shift
     - setup, ss
     - +5.711 ns
     - +5.711 ns
     - ``fb_sym`` to ``u_lane_b.pref_fall$_DFF_NP0_``
   * - shift
     - hold, ff
     - +0.046 ns
     - +0.046 ns
     - ``u_regs.cfg_base[8]$_DFFE_PP_`` to ``u_regs.pending_base[8]$_DFF_PP0_``

The sign-off's table of every endpoint agrees on the classes that we looked
up in it: +1.220 ns at ``u_viterbi.u_acs.bank_b[30][7]`` from
``u_viterbi.read_a[1]``, +0.632 ns at ``u_demapper_b.q_ip_lo_5[14]`` and
+1.741 ns at ``u_viterbi.u_traceback.read_step[6]``.

Current layout
--------------

The tables below this section are those of release 1.0. On the layout of
``31ee4b0`` (``owed-counts.rst``, final DEF SHA-256 ``4b7050950d6ff194...``)
``make worst-paths`` after the sign-off run gave these slacks of every
class in ns, setup at ss and hold at ff. The worst setup path is a lane B
capture at the falling edge (+0.434 ns), the worst in ``clk_core`` runs
from the carrier store into a demapper (+0.689 ns), and the ACS recursion
keeps +1.584 ns. Release 1.1 read +0.616,
+0.616 and +1.837 ns there.

.. code-block:: text

   class                                            setup    hold
   every path                                       0.434   0.102
   clk_core, every path                             0.689   0.102
   carrier store, macro to edge register            2.956   6.581
   carrier store, edge register across the block    6.918   0.245
   carrier store, register to demappers             0.689   0.136
   carrier store, macro inputs                      5.614   0.227
   deinterleaver banks, macro to edge register      3.015   6.539
   deinterleaver banks, edge register onward        8.034   0.246
   deinterleaver banks, macro inputs                7.110   0.221
   survivor store, macro to edge register           3.610   6.570
   survivor store, edge register onward             7.112   0.554
   survivor store, macro inputs                     7.224   0.148
   ACS recursion                                    1.584   0.173
   ACS metric registers, every start                1.364   0.173
   traceback                                        0.963   0.217
   clk_core to clk_cfg                              4.871   0.414
   clk_cfg to clk_core                              1.359   0.176
   output stream inputs                             0.782   0.243
   output stream outputs                            4.703   0.247
   AXI4-Lite inputs                                 5.508   0.104
   AXI4-Lite outputs                                9.701   0.408
   lane A capture, rising edge                      0.482   1.616
   lane A capture, falling edge                     0.514   1.493
   lane A half cycle, fall to rise                  7.814  12.491
   lane A half cycle, rise to fall                 10.593  12.298
   lane A FIFO, clk_fa to clk_core                  5.403    none
   lane A FIFO, clk_core to clk_fa                  9.927    none
   lane B capture, rising edge                      0.446   1.552
   lane B capture, falling edge                     0.434   1.492
   lane B half cycle, fall to rise                  7.396  12.503
   lane B half cycle, rise to fall                 10.819  12.235
   lane B FIFO, clk_fb to clk_core                  5.233    none
   lane B FIFO, clk_core to clk_fb                  8.864    none

Paths by class
--------------

Whole design, clock domains and ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 7 9 27 9 28

   * - class
     - mode
     - setup at ss (ns)
     - setup path
     - hold at ff (ns)
     - hold path
   * - every path
     - func
     - 0.520
     - ``fb_sym`` to ``u_lane_b.pref_fall$_DFF_NP0_``
     - 0.087
     - ``axi_awaddr[2]`` to ``u_regs.write_word[0]$_DFFE_PP0P_``
   * - clk_core, every path
     - func
     - 0.617
     - ``u_lane_b.core_holdoff[1]$_DFFE_PP1P_`` to ``u_lane_b.rptr_gray[6]$_DFFE_PP0P_``
     - 0.099
     - ``u_deinterleaver.stage_macro[33]$_DFF_PP0_`` to ``u_deinterleaver.stage_edge[33]$_DFF_PP0_``
   * - clk_core to clk_cfg
     - func
     - 5.477
     - ``u_lane_b.core_holdoff[1]$_DFFE_PP1P_`` to ``u_regs.axi_rdata[2]$_DFFE_PP0P_``
     - 0.303
     - ``u_deinterleaver.diag_data[2]$_DFFE_PP0P_`` to ``u_regs.diag_value[2]$_DFFE_PP0P_``
   * - clk_cfg to clk_core
     - func
     - 2.636
     - ``u_regs.diag_req$_DFFE_PP_`` to ``u_deinterleaver.u_pass.first_field[2]$_DFFE_PP0P_``
     - 0.314
     - ``u_regs.cfg_base[8]$_DFFE_PP_`` to ``u_regs.pending_base[8]$_DFF_PP0_``
   * - output stream inputs
     - func
     - 1.520
     - ``os_ready`` to ``u_output_stream.fifo[0][9]$_DFFE_PP0P_``
     - 0.165
     - ``os_ready`` to ``u_output_stream.fifo[2][0]$_DFFE_PP0P_``
   * - output stream outputs
     - func
     - 4.769
     - ``u_output_stream.fifo[0][3]$_DFFE_PP0P_`` to ``os_fic``
     - 0.265
     - ``u_output_stream.fifo[0][11]$_DFFE_PP0P_`` to ``os_data[1]``
   * - AXI4-Lite inputs
     - func
     - 6.548
     - ``axi_wvalid`` to ``clock_gate_copy_935``
     - 0.087
     - ``axi_awaddr[2]`` to ``u_regs.write_word[0]$_DFFE_PP0P_``
   * - AXI4-Lite outputs
     - func
     - 8.126
     - ``u_regs.write_ready$_DFFE_PP0P_`` to ``axi_wready``
     - 0.561
     - ``u_regs.axi_rdata[24]$_DFFE_PP0P_`` to ``axi_rdata[24]``

Carrier store and other SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 7 9 27 9 28

   * - class
     - mode
     - setup at ss (ns)
     - setup path
     - hold at ff (ns)
     - hold path
   * - carrier store, macro to edge register
     - func
     - 1.892 (est.)
     - ``u_carrier_store.g_csi_bank[1].u_sram.u_macro`` to ``u_carrier_store.g_csi_bank[1].u_sram.dout1[9]$_DFFE_PP_``
     - 6.421 (est.)
     - ``u_carrier_store.g_csi_bank[0].u_sram.u_macro`` to ``u_carrier_store.g_csi_bank[0].u_sram.dout1[9]$_DFFE_PP_``
   * - carrier store, edge register across the block
     - func
     - 6.167
     - ``u_carrier_store.g_csi_bank[0].u_sram.dout1[7]$_DFFE_PP_`` to ``u_carrier_store.prev_b_csi[7]$_DFF_P_``
     - 0.266
     - ``u_carrier_store.g_iq_bank[2].u_sram.dout1[23]$_DFFE_PP_`` to ``u_carrier_store.prev_a_q[7]$_DFF_P_``
   * - carrier store, register to demappers
     - func
     - 0.632
     - ``u_carrier_store.prev_b_i[1]$_DFF_P_`` to ``u_demapper_b.q_ip_lo_5[14]$_DFF_P_``
     - 0.140
     - ``u_carrier_store.prev_b_csi[2]$_DFF_P_`` to ``u_demapper_b.csi_5[2]$_DFF_P_``
   * - carrier store, macro inputs
     - func
     - 4.979 (est.)
     - ``u_combiner.g_carrier_slot[1].value[18]$_DFF_P_`` to ``u_carrier_store.g_iq_bank[2].u_sram.u_macro``
     - 0.248 (est.)
     - ``u_carrier_store.write_iq[10]$_DFF_P_`` to ``u_carrier_store.g_iq_bank[2].u_sram.u_macro``
   * - deinterleaver banks, macro to edge register
     - func
     - 2.592 (est.)
     - ``u_deinterleaver.g_bank[0].u_bank.u_macro`` to ``u_deinterleaver.g_bank[0].u_bank.dout1[29]$_DFFE_PP_``
     - 6.458 (est.)
     - ``u_deinterleaver.g_bank[3].u_bank.u_macro`` to ``u_deinterleaver.g_bank[3].u_bank.dout1[12]$_DFFE_PP_``
   * - deinterleaver banks, edge register onward
     - func
     - 8.415
     - ``u_deinterleaver.g_bank[2].u_bank.dout1[11]$_DFFE_PP_`` to ``u_deinterleaver.read_word[11]$_DFF_PP0_``
     - 0.255
     - ``u_deinterleaver.g_bank[3].u_bank.dout1[0]$_DFFE_PP_`` to ``u_deinterleaver.read_word[0]$_DFF_PP0_``
   * - deinterleaver banks, macro inputs
     - func
     - 5.569 (est.)
     - ``u_deinterleaver.write_data[26]$_DFF_PP0_`` to ``u_deinterleaver.g_bank[0].u_bank.u_macro``
     - 0.224 (est.)
     - ``u_deinterleaver.write_data[28]$_DFF_PP0_`` to ``u_deinterleaver.g_bank[3].u_bank.u_macro``
   * - survivor store, macro to edge register
     - func
     - 3.774 (est.)
     - ``u_viterbi.u_survivor.u_macro`` to ``u_viterbi.u_survivor.dout1[3]$_DFFE_PP_``
     - 6.492 (est.)
     - ``u_viterbi.u_survivor.u_macro`` to ``u_viterbi.u_survivor.dout1[26]$_DFFE_PP_``
   * - survivor store, edge register onward
     - func
     - 7.221
     - ``u_viterbi.u_survivor.dout1[4]$_DFFE_PP_`` to ``u_viterbi.u_traceback.state[0]$_DFFE_PP_``
     - 0.541
     - ``u_viterbi.u_survivor.dout1[23]$_DFFE_PP_`` to ``u_viterbi.u_traceback.state[0]$_DFFE_PP_``
   * - survivor store, macro inputs
     - func
     - 7.311 (est.)
     - ``u_viterbi.u_traceback.reads_left[0]$_DFFE_PP0P_`` to ``u_viterbi.u_survivor.u_macro``
     - 0.231 (est.)
     - ``u_viterbi.u_traceback.state[2]$_DFFE_PP_`` to ``u_viterbi.u_survivor.u_macro``

Viterbi decoder
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 7 9 27 9 28

   * - class
     - mode
     - setup at ss (ns)
     - setup path
     - hold at ff (ns)
     - hold path
   * - ACS recursion
     - func
     - 1.740
     - ``u_viterbi.u_acs.bank_a[1][4]$_DFF_P_`` to ``u_viterbi.u_acs.bank_b[30][7]$_DFF_P_``
     - 0.162
     - ``u_viterbi.u_acs.bank_a[63][1]$_DFF_P_`` to ``u_viterbi.u_acs.bank_a[61][1]$_DFF_P_``
   * - ACS metric registers, every start
     - func
     - 1.220
     - ``u_viterbi.read_a[1]$_DFFE_PP0P_`` to ``u_viterbi.u_acs.bank_b[30][7]$_DFF_P_``
     - 0.162
     - ``u_viterbi.u_acs.bank_a[63][1]$_DFF_P_`` to ``u_viterbi.u_acs.bank_a[61][1]$_DFF_P_``
   * - traceback
     - func
     - 1.741
     - ``u_viterbi.head_entry$_DFFE_PP0P_`` to ``u_viterbi.u_traceback.read_step[6]$_DFFE_PP0P_``
     - 0.239
     - ``u_viterbi.u_traceback.issued_1$_DFF_PP0_`` to ``u_viterbi.u_traceback.issued_2$_DFF_PP0_``

Lanes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 7 9 27 9 28

   * - class
     - mode
     - setup at ss (ns)
     - setup path
     - hold at ff (ns)
     - hold path
   * - lane A capture, rising edge
     - func
     - 0.562
     - ``fa_sym`` to ``u_lane_a.sym_rise$_DFF_PP0_``
     - 1.579
     - ``fa_d[5]`` to ``u_lane_a.i_rise[5]$_DFF_P_``
   * - lane A capture, falling edge
     - func
     - 0.567
     - ``fa_sym`` to ``u_lane_a.pref_fall$_DFF_NP0_``
     - 1.478
     - ``fa_d[7]`` to ``u_lane_a.q_fall[7]$_DFF_N_``
   * - lane A half cycle, fall to rise
     - func
     - 7.253
     - ``u_lane_a.q_fall[0]$_DFF_N_`` to ``u_lane_a.g_row[19].value[0]$_DFF_P_``
     - 12.430
     - ``u_lane_a.q_fall[6]$_DFF_N_`` to ``u_lane_a.g_row[28].value[6]$_DFF_P_``
   * - lane A half cycle, rise to fall
     - func
     - 11.025
     - ``u_lane_a.u_lane_reset_sync.u_sync.q$_DFF_PN0_`` to ``u_lane_a.pref_fall$_DFF_NP0_``
     - 12.159
     - ``u_lane_a.u_lane_reset_sync.u_sync.q$_DFF_PN0_`` to ``u_lane_a.pref_fall$_DFF_NP0_``
   * - lane A FIFO, clk_fa to clk_core
     - func
     - 4.415
     - ``u_lane_a.g_row[48].value[23]$_DFF_P_`` to ``u_lane_a.head[23]$_DFFE_PP_``
     - -
     - none, no hold check
   * - lane A FIFO, clk_core to clk_fa
     - func
     - 9.972
     - ``u_lane_a.core_ack$_DFF_PP0_`` to ``u_lane_a.u_core_handshake_sync.stage1[0]$_DFF_PP0_``
     - -
     - none, no hold check
   * - lane B capture, rising edge
     - func
     - 0.792
     - ``fb_sym`` to ``u_lane_b.sym_rise$_DFF_PP0_``
     - 1.576
     - ``fb_d[0]`` to ``u_lane_b.i_rise[0]$_DFF_P_``
   * - lane B capture, falling edge
     - func
     - 0.520
     - ``fb_sym`` to ``u_lane_b.pref_fall$_DFF_NP0_``
     - 1.507
     - ``fb_sym`` to ``u_lane_b.pref_fall$_DFF_NP0_``
   * - lane B half cycle, fall to rise
     - func
     - 7.160
     - ``u_lane_b.q_fall[10]$_DFF_N_`` to ``u_lane_b.g_row[33].value[10]$_DFF_P_``
     - 12.431
     - ``u_lane_b.q_fall[0]$_DFF_N_`` to ``u_lane_b.g_row[29].value[0]$_DFF_P_``
   * - lane B half cycle, rise to fall
     - func
     - 11.335
     - ``u_lane_b.u_lane_reset_sync.u_sync.q$_DFF_PN0_`` to ``u_lane_b.pref_fall$_DFF_NP0_``
     - 12.080
     - ``u_lane_b.u_lane_reset_sync.u_sync.q$_DFF_PN0_`` to ``u_lane_b.pref_fall$_DFF_NP0_``
   * - lane B FIFO, clk_fb to clk_core
     - func
     - 5.284
     - ``u_lane_b.g_row[52].value[4]$_DFF_P_`` to ``u_lane_b.head[4]$_DFFE_PP_``
     - -
     - none, no hold check
   * - lane B FIFO, clk_core to clk_fb
     - func
     - 8.507
     - ``u_lane_b.rptr_gray[4]$_DFFE_PP0P_`` to ``u_lane_b.u_rptr_sync.stage1[4]$_DFF_PP0_``
     - -
     - none, no hold check

The FIFO crossings have no hold check, since each is bounded by
``set_max_delay`` with a hold false path, and at ff the timer finds no hold
path on any of them.

Scan shift
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 7 9 27 9 28

   * - class
     - mode
     - setup at ss (ns)
     - setup path
     - hold at ff (ns)
     - hold path
   * - every path
     - shift
     - 5.711
     - ``fb_sym`` to ``u_lane_b.pref_fall$_DFF_NP0_``
     - 0.046
     - ``u_regs.cfg_base[8]$_DFFE_PP_`` to ``u_regs.pending_base[8]$_DFF_PP0_``
   * - scan inputs to chain heads
     - shift
     - 5.929
     - ``scan_in[0]`` to ``u_lane_a.pref_fall$_DFF_NP0_``
     - 0.126
     - ``scan_in[3]`` to ``u_crc16.crc[10]$_DFFE_PP1P_``
   * - scan shift between flops
     - shift
     - 17.446
     - ``scan_lockup_5_0`` to ``u_demapper_a.i_qp_6[19]$_DFF_P_``
     - 0.105
     - ``u_demapper_a.q_ip_hi_5[11]$_DFF_P_`` to ``u_demapper_a.q_ip_6[14]$_DFF_P_``
   * - chain tails to scan outputs
     - shift
     - 24.743
     - ``u_lane_a.head[12]$_DFFE_PP_`` to ``scan_out[4]``
     - 0.326
     - ``u_viterbi.u_acs.bank_b[35][1]$_DFF_P_`` to ``scan_out[6]``

Report lines
------------

The worst setup path of the block is a lane capture at the falling edge.
Two delay cells hold the data back against the lane clock insertion:

.. code-block:: text

   Startpoint: fb_sym (input port clocked by clk_fb)
   Endpoint: u_lane_b.pref_fall$_DFF_NP0_
   Path Group: clk_fb
      0.004    0.044    0.021   10.428 v fb_sym (in)
      0.003    0.110    1.192   11.802 v capture_delay10835/X (sky130_fd_sc_hd__dlygate4sd3_1)
      0.002    0.101    1.188   12.991 v capture_delay10939/X (sky130_fd_sc_hd__dlygate4sd3_1)
               0.101    0.000   12.991 v u_lane_b.pref_fall$_DFF_NP0_/D (sky130_fd_sc_hd__sdfrtn_1)
                       12.207   12.207   clock clk_fb (fall edge)
               0.042    0.000   14.720 v u_lane_b.pref_fall$_DFF_NP0_/CLK_N (sky130_fd_sc_hd__sdfrtn_1)
                       -0.490   14.230   clock uncertainty
                       -0.719   13.511   library setup time
                                 0.520   slack (MET)

The worst hold path is an AXI4-Lite input. Its minimum delay of 0 ns counts
from the register nearest the mean clk_cfg arrival, and the capturing
register's clock arrives 0.116 ns after it:

.. code-block:: text

   Startpoint: axi_awaddr[2] (input port clocked by clk_cfg)
   Endpoint: u_regs.write_word[0]$_DFFE_PP0P_
   Path Group: clk_cfg
               0.054    0.001    0.978 ^ u_regs.cfg_pi[68]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                        0.000    0.978 ^ input external delay
      0.004    0.020    0.009    0.986 ^ axi_awaddr[2] (in)
               0.031    0.000    1.180 ^ u_regs.write_word[0]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
               0.054    0.001    1.094 ^ u_regs.write_word[0]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                       -0.051    1.092   library hold time
                                 0.087   slack (MET)

The carrier-store read starts at the falling edge. The read pin may drive
only 27.56 fF, so a small buffer comes first, and five cells lie between
the macro and its edge register:

.. code-block:: text

   Startpoint: u_carrier_store.g_csi_bank[1].u_sram.u_macro
               (falling edge-triggered flip-flop clocked by clk_core)
                        6.103    6.103   clock clk_core (fall edge)
               0.086    0.000    9.371 v u_carrier_store.g_csi_bank[1].u_sram.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
      0.021    0.012    0.539    9.910 v u_carrier_store.g_csi_bank[1].u_sram.u_macro/dout1[9] (sky130_sram_2kbyte_1rw1r_32x512_8)
      0.022    0.251    0.302   10.212 v max_cap9809/X (sky130_fd_sc_hd__buf_1)
      0.048    0.357    0.399   10.611 ^ rebuffer1115/Y (sky130_fd_sc_hd__inv_2)
      0.046    0.362    0.558   11.169 ^ load_slew11480/X (sky130_fd_sc_hd__buf_2)
      0.086    0.385    0.579   11.748 ^ load_slew9909/X (sky130_fd_sc_hd__buf_4)
      0.018    0.080    0.181   11.929 v rebuffer1116/Y (sky130_fd_sc_hd__inv_8)
               0.080    0.002   11.931 v u_carrier_store.g_csi_bank[1].u_sram.dout1[9]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
                       -0.896   13.823   library setup time
                                 1.892   slack (MET)

The register beside the demappers drives the first multiplier stage of
demapper B, a chain of full-adder carries (lines left out between them):

.. code-block:: text

   Startpoint: u_carrier_store.prev_b_i[1]$_DFF_P_
   Endpoint: u_demapper_b.q_ip_lo_5[14]$_DFF_P_
      0.077    0.605    1.107    4.194 ^ u_carrier_store.prev_b_i[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
      0.027    0.512    0.691    4.885 ^ load_slew9870/X (sky130_fd_sc_hd__buf_1)
      0.008    0.200    1.045    6.986 v _39527_/SUM (sky130_fd_sc_hd__fa_1)
      0.006    0.163    1.084    8.070 v _39543_/COUT (sky130_fd_sc_hd__fa_4)
      0.009    0.142    0.783   13.650 v _39608_/COUT (sky130_fd_sc_hd__fa_2)
                                13.900   data arrival time
                                 0.632   slack (MET)

The ACS recursion is an ordinary setup check of one core cycle (lines left
out):

.. code-block:: text

   Startpoint: u_viterbi.u_acs.bank_a[1][4]$_DFF_P_
   Endpoint: u_viterbi.u_acs.bank_b[30][7]$_DFF_P_
   Path Group: clk_core
                        0.000    0.000   clock clk_core (rise edge)
      0.010    0.110    0.703    3.877 v u_viterbi.u_acs.bank_a[1][4]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
      0.029    0.211    0.932    4.809 v _44647_/X (sky130_fd_sc_hd__a221o_2)
      0.007    0.151    1.178    5.987 ^ _44652_/SUM (sky130_fd_sc_hd__fa_1)
      0.007    0.133    0.739    9.419 v _45772_/COUT (sky130_fd_sc_hd__fa_2)
      0.008    0.139    0.778   10.196 v _45777_/COUT (sky130_fd_sc_hd__fa_2)
      0.006    0.166    0.978   11.174 v _45782_/COUT (sky130_fd_sc_hd__fa_4)
      0.003    0.076    0.427   12.729 v _45800_/X (sky130_fd_sc_hd__a22o_1)
                       12.207   12.207   clock clk_core (rise edge)
                                 1.740   slack (MET)

The FIFO crossings are held to their bound, with no clock latency:

.. code-block:: text

   Startpoint: u_lane_a.g_row[48].value[23]$_DFF_P_
   Endpoint: u_lane_a.head[23]$_DFFE_PP_
   Path Group: path delay
                                 6.853   data arrival time
                       12.207   12.207   max_delay
                       -0.939   11.268   library setup time
                                 4.415   slack (MET)

With a 5% shorter period
------------------------

A period 5% shorter takes 0.61 ns from every clk_core setup path of one
cycle, 0.31 ns from a half-cycle path and 1.22 ns from a clk_cfg path. No
hold figure above shrinks with the period.

- Whole design. The lane captures do not depend on the period, so the worst
  func setup path becomes the worst clk_core path at +0.007 ns, the lane B
  FIFO restart logic from ``core_holdoff[1]`` to ``rptr_gray[6]``, whose
  9.7 ns of control logic after the clock-to-output would have to shrink
  first.
- Carrier store, macro to edge register. The half cycle leaves +1.59 ns
  (est.), and the five buffers between the read pin and its register are
  the part that would move.
- Carrier store, across the block. +5.56 ns, nothing moves.
- Carrier store, register to demappers. +0.02 ns. The full-adder chain of
  the first multiplier stage of demapper B, behind a 1.1 ns clock-to-output
  at 0.6 ns of slew on ``prev_b_i[1]``, would move first.
- Carrier store and other SRAMs, every other class. +2.29 ns at least (the
  deinterleaver's half-cycle read), so nothing moves.
- ACS recursion. +1.13 ns, and +0.61 ns from the bank select register
  ``read_a[1]``, which reaches the loop 0.5 ns later than a metric. The
  select register's late start and the ripple of three full-adder carries
  (2.5 ns) would move first.
- Traceback. +1.13 ns, from the decoder's ``head_entry`` to
  ``read_step``.
- clk_core and clk_cfg. +4.87 ns from core to cfg and +2.03 ns back.
- Output stream. The 5.5 ns budget stays, so the os_ready path keeps
  +0.91 ns, and its 3.8 ns from the pin to the output FIFO registers would
  move first. The outputs keep +4.16 ns.
- AXI4-Lite. +5.33 ns at the inputs and +6.91 ns at the outputs.
- Lane capture. The window is stated about each edge, so the capture slack
  does not move with the period. The delay cells against the lane clock
  insertion set it, as the capture-skew hand-off describes.
- Lane half cycle. The lane clocks are set by the front ends. At a lane
  period 5% shorter the falling-edge registers would keep +6.55 ns, or
  about +5.4 ns after the reserve for 45% to 55% duty, which is 5% of the
  period. The reset release to the falling-edge flops keeps more than
  +10 ns.
- Lane FIFO crossings. The bound is one core period, so the read multiplexer
  from a FIFO row to ``head`` keeps +3.80 ns.
- Scan shift. ``clk_scan`` is set by the tester. At 38 ns the worst shift
  path, a half-period capture from ``fb_sym``, would keep +4.71 ns.

Target figures
--------------

==================================================== ============= ==========================================================
Target                                               Measured      Path
==================================================== ============= ==========================================================
ACS recursion, setup at ss                           +1.740 ns     ``bank_a[1][4]`` to ``bank_b[30][7]``
ACS metric registers from any start, setup at ss     +1.220 ns     ``u_viterbi.read_a[1]`` to ``bank_b[30][7]``
Lane window ports, setup at ss                       +0.520 ns     ``fb_sym`` to ``u_lane_b.pref_fall``
Lane window ports, hold at ff                        +1.478 ns     ``fa_d[7]`` to ``u_lane_a.q_fall[7]``
Output stream ports, setup at ss                     +1.520 ns     ``os_ready`` to ``u_output_stream.fifo[0][9]``
Output stream ports, hold at ff                      +0.165 ns     ``os_ready`` to ``u_output_stream.fifo[2][0]``
AXI4-Lite ports, setup at ss                         +6.548 ns     ``axi_wvalid`` to ``clock_gate_copy_935``
AXI4-Lite ports, hold at ff                          +0.087 ns     ``axi_awaddr[2]`` to ``u_regs.write_word[0]``
Exceptions on a lane pin to its capture flop         0             constraints and timer, below
Multicycle or false paths on the ACS loop            none          constraints and timer, below
==================================================== ============= ==========================================================

All are func figures of the release run's ``make worst-paths``. The ACS names are under ``u_viterbi.u_acs``, and the
register suffixes (``$_DFF_P_`` and the like) are left out.

The functional constraints hold ten exceptions: ``set_max_delay`` and
``set_false_path -hold`` from the four reset pins, and for each lane clock
``set_max_delay`` and ``set_false_path -hold`` from it to clk_core and back.
The timer holds them as five ``set_max_delay`` and three
``set_false_path -hold`` (``build/paths/func_ss_100C_1v60.sdc``). Neither
mode has a ``set_multicycle_path`` or a ``set_min_delay``, and the shift
constraints hold no exception at all. A path from a ``fa_*`` or ``fb_*`` pin
to its capture flop starts and ends on the same lane clock and at no reset
pin, so none of the ten touches it. The timer agrees: all 52 capture flops
have a path from the lane pins at both corners, every one is a setup check
(ss) or hold check (ff) against its own lane clock, 26 on ``clk_fa`` and 26
on ``clk_fb``, and none is a path delay (the list at the end of
``build/paths/func_ss_100C_1v60.rpt`` and ``func_ff_n40C_1v95.rpt``). The
worst of them capture at the next edge (12.207 ns for the falling edge and
24.414 ns for the rising edge), with the lane clock's uncertainty, so no
exception shifts them.

The port budgets are also read at the other corner from the sign-off
run's own tables of every endpoint
(``build/signoff/cdec/timing/func/CORNER/sta.tsv``), taking the worst row
whose startpoint or endpoint is a port of the group. The worst setup at ss
and hold at ff equal the rows above.

========================= =========== =========== =========== ===========
Ports, func               setup, ss   setup, ff   hold, ss    hold, ff
========================= =========== =========== =========== ===========
Lane window (+/-1.8 ns)   +0.520      +1.204      +1.157      +1.478
Output stream (5.5 ns)    +1.520      +4.847      +0.717      +0.165
AXI4-Lite (12.2 ns)       +6.548      +10.000     +0.510      +0.087
========================= =========== =========== =========== ===========

No multicycle or false path covers the ACS loop. The constraints hold no
multicycle path, and their only false paths remove the hold checks of the
reset pins and of the lane crossings. The timer checks the recursion as a
setup path of group clk_core, captured one core cycle after launch.

Not measured
------------

- Setup at ff, hold at ss and the typical corner, which the sign-off
  checks, except for the port groups above.
- Paths through the SRAMs beyond the typical view with its 10% derate.
- The duty-cycle reserve of the lane half cycle in the timer, since the SDC
  uses a 50% waveform. It is subtracted by hand above.
- The scan capture cycle (``test_mode`` high, ``scan_en`` low), which has
  no constraints.
- Any path of a class but its worst.
