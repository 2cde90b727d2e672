cdec_lane
=========

One ``cdec_lane`` sits behind each antenna lane. Its write side captures the
front end's DDR carriers on the lane clock and writes one entry per carrier
into a 64-entry asynchronous FIFO. Its read side runs on ``clk_core``, drops
whatever precedes the next symbol marker after a restart, and presents one
entry at a time to the combiner. The two sides exchange Gray-coded pointers
and a restart handshake, and nothing else crosses between the domains.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_lane``
     - in
     -
     - lane clock after the clock mux at its root
   * - ``rst_lane_n``
     - in
     -
     - lane reset pin, asynchronous, active low
   * - ``lane_d[11:0]``, ``lane_sym``
     - in
     - lane, both edges
     - I and symbol marker at the rising edge, Q and phase-reference flag at
       the falling edge
   * - ``test_mode``
     - in
     -
     - passes ``rst_lane_n`` straight through the lane's reset synchronizer
   * - ``scan_en``
     - in
     -
     - test enable of the clock gates
   * - ``clk_core``, ``rst_core_n``
     - in
     -
     - core clock and the synchronized core reset
   * - ``lane_enable``
     - in
     - core
     - active lane enable setting
   * - ``rd_valid``
     - out
     - core
     - an entry is presented
   * - ``rd_pref``, ``rd_sym``, ``rd_i[11:0]``, ``rd_q[11:0]``
     - out
     - core
     - the presented entry, from registers
   * - ``rd_pop``
     - in
     - core
     - takes the presented entry. Only allowed with ``rd_valid``.
   * - ``rd_level[6:0]``
     - out
     - core
     - entries held on the read side (presented entry included) as seen one
       cycle earlier, 0 to 65, and 0 outside the present state
   * - ``usable``
     - out
     - core
     - the lane is enabled and its restart is complete (seek or present
       state)
   * - ``ev_drop``
     - out
     - core
     - one-cycle pulse for each entry that the read side discards while
       ``lane_enable`` is high

Write side
----------

I and ``lane_sym`` are captured at the rising edge that opens a carrier, Q and
``lane_sym`` again at the following falling edge. The Q capture flops are
negative-edge flops, and all capture flops take the pins directly. The entry
{pref, sym, I, Q} of a carrier is written at the next rising edge.

A carrier with the marker at its rising edge starts a burst. The marker
carrier and the 1,535 carriers after it are written, and carriers outside a
burst are ignored. A marker inside a burst ends it and starts a new one. The
phase-reference bit is kept in every entry but has a meaning only on a
marker entry.

The burst is counted in rising edges, and an entry is written on the rising
edge after its Q. When the lane clock pauses in mid-burst, the carrier whose
Q was the last one captured is written at the first rising edge after the
pause, and whatever the pins carry is written for the rest of the count. The
combiner discards these entries, because the pause has already dropped the
lane from the symbol.

A carrier that finds the FIFO full is not written, and neither is the rest of
its burst. The read side then sees the burst stop, and the combiner drops the
lane from that symbol. With the combiner popping at least as fast as the lane
writes, the FIFO never fills in normal operation.

Read side
---------

The write pointer reaches the core through a two-flop synchronizer and three
more registers (the Gray code is converted to binary between them). An entry
written at a lane edge can therefore be presented 6 or 7 core cycles later.
Entries are moved into the presentation registers one per cycle, so a pop in
every cycle is sustained while the FIFO holds entries. The presentation
registers add one place to the 64 rows. After a pop in cycle t, the next
entry is presented in cycle t+1 when it is available.

The read side has four states:

=========  ===============================================================
state      behaviour
=========  ===============================================================
blocked    read pointer held at 0, nothing presented
hold-off   7 cycles after blocked ends, nothing presented, so that the
           pointer registers carry the restarted write pointer
seek       entries are popped and discarded until a marker entry is at the
           head, which moves the side to present
present    entries are presented to the combiner
=========  ===============================================================

``usable`` is high in the seek and present states while ``lane_enable`` is
high, so the combiner waits for the marker of a lane that has just
restarted. While ``lane_enable`` is low the side stays in seek and discards
every entry without ``ev_drop``, so a lane that is enabled again rejoins at
the next marker. A lane whose clock is missing never completes the restart
handshake below and stays blocked, so it is never usable.

Resets and restart
------------------

Every flop is reset asynchronously only by the reset of its own clock domain:
the lane flops by ``rst_lane_n`` through the lane's ``cdec_reset_sync``, the
core flops by ``rst_core_n``. A reset of the other domain is seen through a
``cdec_sync`` and acts synchronously. Each side has a restart request flop
that its own reset sets, and each side acknowledges the other's request:

#. The side that was reset holds its pointer at 0 and raises its request.
#. The other side sees the request through a synchronizer, becomes blocked
   (pointer held at 0), and echoes it as its acknowledge one edge later.
#. The reset side sees the acknowledge and clears its request.
#. The other side sees the request low and leaves the blocked state.

Either side is blocked while its own request is high or it sees the other
side's request. The write side writes nothing while blocked and for 2 lane
cycles after, and then starts at the next marker. The read side goes through
hold-off and seek.

The request of a reset lane reaches the core after two flops, and the write
pointer, which its reset cleared in the same instant, only after five. The
read side therefore stops presenting entries at least one cycle before a
pointer sampled during the reset can reach the comparison, and the
combiner never pops an entry that the reset disturbed.

=========================  ===============================================
event                      outcome
=========================  ===============================================
``rst_lane_n`` alone       read side blocked 2 or 3 core cycles after the
                           assertion, ``usable`` low from then on. After
                           the release the lane side waits for the core's
                           acknowledge (2 or 3 lane cycles) and 2 more lane
                           cycles, and then writes from the next marker.
                           ``usable`` rises 9 or 10 core cycles after the
                           lane side clears its request.
``rst_core_n`` alone       the write side stops writing 2 or 3 lane cycles
                           after the assertion. After the release the
                           handshake ends within 3 core cycles and 5 lane
                           cycles, and the write side writes from the next
                           marker. A burst whose marker comes earlier is
                           not written.
both                       as each alone, handshakes in parallel
=========================  ===============================================

A burst whose marker reaches the pins in the first lane cycles after a
release is therefore lost by that lane as a whole. Nothing of it is written,
so it is never mixed with the next burst.

Carriers that arrive while a side is blocked are not written and not counted.
Entries discarded in seek are counted through ``ev_drop`` while the lane is
enabled.

Clock gating
------------

Each FIFO row has its own clock gate, opened for the lane edge that writes
the row. A lane with no burst in progress clocks only its capture flops and
control.
