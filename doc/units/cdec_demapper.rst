cdec_demapper
=============

Each lane has one demapper. It forms the pi/4-DQPSK differential product of
a carrier against the same carrier of the previous symbol ("Sistema Eureka
147", section 1.9.7), updates the carrier's channel-state estimate (CSI) and
weights the product with the old estimate. It also rounds the new carrier to
the 8 bits that the carrier store keeps. The unit is a fixed pipeline with no
stalls. It takes one carrier a cycle and returns it eight cycles later.

Stage numbers count core cycles from the combiner's pop (stage 0), as in the
combiner's pipeline.

Ports
-----

All ports are in the ``clk_core`` domain.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 56

   * - port
     - dir
     - stage
     - meaning
   * - ``clk_core``, ``rst_core_n``, ``scan_en``
     - in
     -
     - core clock, synchronized core reset, clock gate test enable
   * - ``in_valid``
     - in
     - 1
     - a carrier of this lane enters
   * - ``in_i[11:0]``, ``in_q[11:0]``
     - in
     - 1
     - the new carrier, two's complement
   * - ``in_csi_reset``
     - in
     - 1
     - restart the CSI from the carrier's power
   * - ``prev_i[7:0]``, ``prev_q[7:0]``, ``prev_csi[7:0]``
     - in
     - 4
     - stored I and Q (signed) and CSI (unsigned) of the carrier, from the
       carrier store
   * - ``out_re[20:0]``, ``out_im[20:0]``
     - out
     - 9
     - weighted product, two's complement
   * - ``out_i8[7:0]``, ``out_q8[7:0]``, ``out_csi[7:0]``
     - out
     - 9
     - values to store for the carrier

The outputs hold their values between carriers. Stage 9 of a carrier that
entered with ``in_valid`` low is undefined, and the combiner does not use it.

Arithmetic
----------

All operations are on integers, and ``>>>`` is an arithmetic shift (floor
division by a power of two). I and Q are the new carrier, Ip and Qp the
stored values and C the stored CSI.

=================  =========================================================
result             definition
=================  =========================================================
rounded I          i8 = min(127, (I + 8) >>> 4), and q8 likewise, 8 bits
                   signed. The lower bound needs no clamp, because
                   (-2048 + 8) >>> 4 = -128.
product            re = I * Ip + Q * Qp, im = Q * Ip - I * Qp, 21 bits
                   signed
power              p = min(255, (I * I + Q * Q) >> 14), 8 bits unsigned
new CSI            p when ``in_csi_reset`` is high, otherwise
                   C + ((p - C) >>> 2), always 0 to 255
weighted product   wre = (re * C) >>> 8, wim = (im * C) >>> 8, 21 bits signed
=================  =========================================================

The weighting uses the stored CSI C, not the new one. The values at the
outputs are exactly these results, with no further rounding or saturation.
The magnitude of re never exceeds 2^19, and that of wre never exceeds 522,240.

The combiner raises ``in_csi_reset`` on the phase reference symbol and
whenever the lane's reference is not valid (the lane missed part of the
previous symbol). A lane's estimate therefore never depends on a stored value
that the lane did not write in the symbol before, and a CSI that was never
written (after power-up) is never used.

Pipeline
--------

=====  ===========================================================
stage  registers
=====  ===========================================================
1      inputs (combiner registers)
2, 3   new carrier delayed, i8 and q8 formed
4      new carrier and the stored values (carrier store registers)
5      partial products of I and Q by 4-bit slices of Ip, Qp, I and Q
6      the four 12 x 8 products, I * I and Q * Q
7      re, im and (I * I + Q * Q) >> 14
8      p, p - C, partial products of re and im by the 4-bit halves of C
9      outputs: wre, wim, new CSI, i8, q8
=====  ===========================================================

Every multiplier is spread over two stages, 5 to 6 for the products and the
powers and 8 to 9 for the weighting. No stage has more than one adder of
carries behind a partial product.

Clock gating
------------

The data registers of each stage are clocked through their own clock gate,
opened by the valid flag of the stage before. The valid flags themselves run
on the free clock and are cleared by the core reset. A demapper whose lane
delivers nothing is idle, and both demappers are idle between bursts.
