cdec_carrier_store
==================

The carrier store keeps, for each of the 1,536 carriers and each lane, the
rounded I and Q of the last symbol and the smoothed channel-state estimate
(CSI). It holds five ``cdec_sram`` macros. Each carrier is read once a symbol
on port 1 and written once a symbol on port 0 with byte masks, so reads and
writes of one symbol run side by side at one carrier a cycle.

Stage numbers below count core cycles from the cycle in which the combiner
pops a carrier pair (stage 0). They are the stage numbers of the combiner's
pipeline.

Ports
-----

All ports are in the ``clk_core`` domain.

.. list-table::
   :header-rows: 1
   :widths: 32 6 8 54

   * - port
     - dir
     - stage
     - meaning
   * - ``clk_core``, ``rst_core_n``, ``scan_en``
     - in
     -
     - core clock, synchronized core reset, clock gate test enable
   * - ``rd_valid``, ``rd_carrier[10:0]``
     - in
     - 1
     - read request for carrier c (0 to 1,535)
   * - ``prev_a_i[7:0]``, ``prev_a_q[7:0]``, ``prev_a_csi[7:0]``,
       ``prev_b_i[7:0]``, ``prev_b_q[7:0]``, ``prev_b_csi[7:0]``
     - out
     - 4
     - stored values of the carrier read three cycles earlier, from
       registers
   * - ``wr_valid``, ``wr_carrier[10:0]``, ``wr_lane_a``, ``wr_lane_b``
     - in
     - 9
     - write request for carrier c and the lanes whose bytes are written
   * - ``wr_a_i[7:0]``, ``wr_a_q[7:0]``, ``wr_a_csi[7:0]``,
       ``wr_b_i[7:0]``, ``wr_b_q[7:0]``, ``wr_b_csi[7:0]``
     - in
     - 9
     - new stored values

Layout
------

I and Q are stored as 8-bit values (the demapper rounds them), CSI as an
unsigned 8-bit value. Bits are given most significant first.

=====  =====================  ==========================================
bank   word                   contents
=====  =====================  ==========================================
0      c for c = 0 to 511     {I_A, Q_A, I_B, Q_B}
1      c - 512                {I_A, Q_A, I_B, Q_B}
2      c - 1,024              {I_A, Q_A, I_B, Q_B}
3      c div 2, c < 1,024     bits 31:16 carrier 2w+1, bits 15:0 carrier
                              2w, each half {CSI_A, CSI_B}
4      c div 2 - 512          as bank 3
=====  =====================  ==========================================

Bank 3 and 4 words hold two carriers each, and bank 4 words 256 to 511 are
not used.

Read
----

A read request in stage 1 drives the macro pins directly. The IQ bank
``rd_carrier[10:9]`` is read at word ``rd_carrier[8:0]``. The CSI word is read
only for an even carrier, in bank 3 when ``rd_carrier[10]`` is 0 and in bank 4
otherwise, at word ``rd_carrier[9:1]``. The odd carrier that follows uses the
same word, which the macro-edge register still holds because nothing else
reads that bank in between.

=====  =========================================================
stage  read of carrier c
=====  =========================================================
1      request at the macro pins, sampled at the end of the stage
2      macro read
3      word in the macro-edge register
4      bytes of carrier c selected and registered beside the
       demappers (``prev_*``)
=====  =========================================================

The register in stage 4 takes the long wire from the macros to the
demappers in a cycle of its own.

Write
-----

The write request of stage 9 is registered beside the macros in stage 10,
and the macros sample it at the end of stage 10. The IQ word of carrier c is
written with byte mask {A, A, B, B}, where A is ``wr_lane_a`` and B is
``wr_lane_b``. The CSI word is written with mask {A, B, 0, 0} for an odd
carrier and {0, 0, A, B} for an even one. The bytes of a lane that did not
deliver the carrier keep their old values.

A word is never read and written in the same cycle:

* The macros sample the read of carrier c at the end of stage 1 and its
  write at the end of stage 10, and the same carrier is read again only in a
  later symbol.
* The combiner starts a symbol at least 4 cycles after the last pop of the
  previous one, and at least 16 cycles after it when that symbol had fewer
  than 16 carriers. For carrier c of the new symbol, the read then comes
  after the write of carriers c and c+1 of the previous symbol.
* A CSI word is read on its even carrier, before either of its carriers is
  written.

Reset and contents
------------------

The core reset clears only the valid flags of the read and write stages. The
macros keep their contents, which are undefined after power-up. A lane's
stored values are used only after that lane has delivered a whole symbol
(the combiner's reference-valid flag), and its CSI restarts from the
carrier's power in that symbol (see the demapper).

The read and write stage registers are clocked through one clock gate each,
opened by the valid flag of the stage before. Each macro port has a clock
gate as well. A bank's write port is clocked only in the cycles that write
it (stage 10). Its read port is clocked in the cycles that read it (stage 1)
and in the cycle after each of them (stage 2, from ``select_2`` and the
stage-2 valid flag), so that the wrapper's read register takes the word. A
CSI bank is clocked only for even carriers, whose read gives the odd
carrier's value too. Between bursts the five macros see no clock edge.
