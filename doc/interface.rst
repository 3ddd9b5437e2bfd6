===========================
sws interface specification
===========================

The block receives one frame of particle velocity for each depth row on an
AXI4-Stream input, and sends one 64-bit result for each of the 30 position
pairs of that row on an AXI4-Stream output. Band limits and the confidence
floor are written and read back over a daisy-chained register ring on its own
clock. Rows are processed in the order of their frames, and the results of one
row all leave before those of the next. The arithmetic behind each result is
given in the specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 7 12 14 39

   * - port
     - dir
     - width
     - clock
     - edge
     - timing budget
   * - ``clk``
     - in
     - 1
     -
     - southwest corner
     - 6.99 ns period in func, 40 ns in shift
   * - ``rst_n``
     - in
     - 1
     - async
     - southwest corner
     - active low, asynchronous assertion, release through a synchronizer
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - west
     - input delay 2.8 ns
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - input delay 2.8 ns
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - input delay 2.8 ns
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - output delay 2.8 ns
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - east
     - output delay 3.5 ns
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - output delay 3.5 ns
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - east
     - output delay 3.5 ns
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     - input delay 3.5 ns
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - 50 ns period in func, 40 ns in shift
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - active low, asynchronous assertion, release through a synchronizer
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - north
     - input delay 22.5 ns
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - north
     - input delay 22.5 ns
   * - ``ring_sdi``
     - in
     - 1
     - ``ring_clk``
     - north
     - input delay 22.5 ns
   * - ``ring_sdo``
     - out
     - 1
     - ``ring_clk``
     - north
     - output delay 22.5 ns
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - 0 in func, 1 in shift
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - 0 in func, 1 in shift
   * - ``scan_in``
     - in
     - 9
     - ``clk``, bit 8 ``ring_clk``
     - south
     - input delay 25% of the period (10 ns in shift)
   * - ``scan_out``
     - out
     - 9
     - ``clk``, bit 8 ``ring_clk``
     - south
     - output delay 25% of the period (10 ns in shift)

The module header lists the ports in the order of this table. The top level has
one parameter, ``CORR_LANES`` (2 as built), which changes the row time but
nothing else at the ports. Every budget holds in both modes, with a minimum of 0 ns for hold.
Clock pins are driven by ``sg13g2_buf_4`` and every other input by
``sg13g2_buf_2``. Outputs drive 10 fF, and 25 fF on the east edge. Every stream
input and output is registered next to its pin, and no output depends
combinationally on any input. The RTL ties ``scan_out`` low and leaves
``scan_in`` unused, because the flow stitches the chains.

Input stream
============

A beat is accepted at a rising ``clk`` edge at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` is a register. A beat counts
only when it is accepted, so the block does not depend on the source keeping
``s_axis_tvalid`` high.

.. list-table:: Input beat
   :header-rows: 1
   :widths: 20 80

   * - bits
     - contents
   * - [15:0]
     - sample t = 4m of position p, signed
   * - [31:16]
     - sample t = 4m+1
   * - [47:32]
     - sample t = 4m+2
   * - [63:48]
     - sample t = 4m+3

Beat b = 16 p + m carries position p = 0..31 and slow-time group m = 0..15, so
a frame is 512 beats, position-major, with slow time ascending inside a
position. ``s_axis_tlast`` must be high on beat 511 and on no other beat.

Frame rule
----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - frame
     - outcome
   * - TLAST on beat 511 only
     - kept, produces one row
   * - TLAST on beat n < 511 (early)
     - dropped, the next accepted beat is beat 0
   * - beat 511 without TLAST (late or missing)
     - dropped, every beat up to and including the next TLAST is discarded,
       and the beat after that TLAST is beat 0

A dropped frame produces no row and no result, and does not change the frame
held in the input buffer.

Input buffer
------------

The input buffer holds one frame. It is full from the acceptance of the TLAST of
a kept frame until the row's load pass has read it. If the TLAST of a kept frame
is accepted at edge n, at most one further beat is accepted (at edge n+1). That
beat is kept in a skid register and is written first, as the next frame's beat
0, once the buffer is free. ``s_axis_tready`` is low from edge n+1 until the
buffer is free. The input stream is never held by output backpressure, so no
accepted beat is ever lost.

The row start is the ``clk`` edge at which the row engine leaves idle. It needs
a complete frame in the buffer, the end of the previous row's correlation, the
end of this row's settings handshake and the hold enable low. The buffer frees
520 edges after the row start, later by each cycle in which the hold enable
stops the load pass: with no such cycle, ``s_axis_tready`` is high after edge
r+520 when the row starts at edge r, and a beat presented then is accepted at
edge r+521. When the skid register holds a beat, that beat is written in the
cycle after edge r+520 and ``s_axis_tready`` rises one edge later, after edge
r+521. The figures below assume an empty skid register and no hold during the
load pass.

.. list-table:: Buffer release
   :header-rows: 1
   :widths: 40 60

   * - case
     - ``s_axis_tready`` high after edge
   * - engine idle, TLAST of a kept frame accepted at edge n
     - n+524+k, where the settings request rises at edge n+3 and the core
       loads the settings k edges later (specification, section Settings
       handshake)
   * - row start held by the output (two results waiting)
     - e+522, where e is the edge at which the next output beat leaves. The
       hold falls at e+1 and the row starts at e+2.

The backpressure run (test=backpressure) checks the held case.

Output stream
=============

A result leaves at a rising ``clk`` edge at which ``m_axis_tvalid`` and
``m_axis_tready`` are both high. ``m_axis_tvalid``, ``m_axis_tdata`` and
``m_axis_tlast`` come from registers. Once ``m_axis_tvalid`` is high it stays
high, and data and last stay unchanged, until the beat leaves. Only a core reset
withdraws a beat. ``m_axis_tready`` may change in any cycle. It reaches only the
D inputs of the output registers, and a beat that has left is never sent again.

.. list-table:: Output beat
   :header-rows: 1
   :widths: 14 22 64

   * - bits
     - field
     - contents
   * - [11:0]
     - t
     - compounded time, signed, 6 fraction bits
   * - [23:12]
     - cL
     - left confidence, Q0.12, before the floor
   * - [35:24]
     - cR
     - right confidence, Q0.12, before the floor
   * - [45:36]
     - tL
     - left time, negated, signed, 6 fraction bits
   * - [55:46]
     - tR
     - right time, signed, 6 fraction bits
   * - [60:56]
     - p
     - pair index, the first position of the pair (0 to 29)
   * - [61]
     - valid
     - 0 when both weights are zero (t is then 0)
   * - [63:62]
     -
     - 0

A row gives 30 beats, p = 0 to 29 in order, with ``m_axis_tlast`` high on
p = 29. Times are in slow-time samples, and a positive time is the travel time
from position p to p+2 in the direction of propagation.

Backpressure
------------

While ``m_axis_tready`` is low, results queue in the output stream. The queue
holds three results, the output register included. While it holds two, the row
engine stops at the next cycle, and it stays stopped until a beat leaves. No
result is lost, duplicated or reordered, and the row takes longer by the stalled
cycles. The input stream keeps accepting beats until the input buffer is full.
With ``m_axis_tready`` held high, a row takes no more than the row limit of the
specification.

Register ring
=============

The ring segment of the block is a 22-bit shift register (sr) in front of a
22-bit settings register, on ``ring_clk``. Every input is sampled at the rising
edge of ``ring_clk``, and ``ring_sdo`` is a register loaded from sr[0] at every
edge.

.. list-table:: Settings register
   :header-rows: 1
   :widths: 12 16 12 24 36

   * - bits
     - field
     - reset
     - access
     - meaning
   * - [4:0]
     - band_lo
     - 1
     - write by shift and update, read by capture and shift
     - lowest frequency bin \|fs\| kept
   * - [9:5]
     - band_hi
     - 31
     - as band_lo
     - highest frequency bin \|fs\| kept
   * - [21:10]
     - conf_floor
     - 0
     - as band_lo
     - confidence floor, Q0.12

band_lo > band_hi gives an empty band, in which every result has both
confidences 0 and valid = 0. band_lo = 0 acts as 1 and band_hi = 0 gives an
empty band. A floor of 0 passes every direction, and a direction whose
confidence equals the floor passes.

.. list-table:: Other ring registers
   :header-rows: 1
   :widths: 16 10 14 60

   * - register
     - bits
     - reset
     - access
   * - sr
     - 22
     - 0
     - the ring's shift path, not addressed
   * - ``ring_sdo``
     - 1
     - 0
     - output register, sr[0] delayed by one edge
   * - snapshot
     - 22
     - none
     - loaded from the settings for the core, not readable from the ring

.. list-table:: Action at each ring_clk edge outside ring reset
   :header-rows: 1
   :widths: 14 14 30 42

   * - ring_update
     - ring_shift
     - settings
     - sr
   * - 1
     - 0 or 1
     - loaded from sr
     - unchanged, the shift is ignored
   * - 0
     - 1
     - unchanged
     - {ring_sdi, sr[21:1]}
   * - 0
     - 0
     - unchanged
     - loaded from settings (capture)

Write
  Shift for 22 consecutive edges, with bit 0 of the new value on ``ring_sdi``
  at the first edge and bit 21 at the last, and assert ``ring_update`` at the
  next edge. An edge with neither shift nor update in between captures the
  settings into sr and discards the bits shifted so far.

Read
  After an edge with neither shift nor update (edge k), shift. Settings bit i
  is on ``ring_sdo`` after edge k+1+i, for i = 0 to 21. A write that follows an
  idle edge therefore shifts the old settings out as it shifts the new ones in.

Chain
  From ``ring_sdi`` to ``ring_sdo`` the segment is 23 flops long in shift (22
  in sr and the output register). A host that writes through this segment to
  segments further down the chain must count 23.

Settings use
------------

Each row uses one complete settings value, the one held in the settings
register at the ``ring_clk`` edge at which the snapshot for that row is taken.
That edge comes after the acceptance of the TLAST of the row's frame and before
the row's first result leaves. For row n, with no other write in between:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - update edge
     - row n uses
   * - before the TLAST of row n's frame is accepted
     - the new settings
   * - after row n's first result has left
     - the old settings
   * - between the two
     - either, never a mix of the two

An update at the same edge as the snapshot load applies to the next row.
Updates during a core reset are taken normally.

Resets at the ports
===================

The minimum length of each reset and the reasons for it are given in the
specification, section Resets. Each reset asserts at once. The domain leaves
reset at the second edge of its clock after its reset pin rises (the third when
the pin rises within the setup window of an edge).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - seen at the ports
   * - ``rst_n`` low
     - ``s_axis_tready`` and ``m_axis_tvalid`` low at once, a beat on
       ``m_axis`` withdrawn, no input beat accepted. The ring works normally.
   * - ``rst_n`` released
     - ``s_axis_tready`` rises at the next edge after the domain leaves reset
       (edge 3 after the pin rises). A beat presented then is accepted at edge
       4 as beat 0. ``m_axis_tvalid`` stays low until the first result of the
       first complete frame.
   * - ``ring_rst_n`` low
     - ``ring_sdo`` low at once, settings at their reset values, every shift
       and update ignored. Both streams work normally.
   * - ``ring_rst_n`` released
     - edges 1 and 2 after the pin rises still ignore the ring inputs. Edge 3
       is the first that shifts, updates or captures.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - input beat while the input buffer is full
     - ``s_axis_tready`` is low, the beat waits at the source. At most one beat
       after the TLAST is accepted, and the skid register keeps it.
   * - input writes and load-pass reads on I0, I1
     - never meet, because the buffer is written only while it is free and
       read only while it is full
   * - output backpressure against the hold
     - the engine stalls one cycle after the output queue reaches its last free
       place, and the result already on its way fills that place. No result is
       lost. Input continues until the buffer is full.
   * - settings update against a row start
     - the snapshot rule of section Settings use
   * - update at the snapshot edge
     - the snapshot takes the old value, the update applies to the next row
   * - TLAST early, late or missing
     - the frame rule of section Frame rule
   * - ``rst_n`` against input traffic
     - the frame in the buffer, a partial frame and the skid beat are lost. A
       beat that the source still presents after the reset is accepted as beat
       0. The rest of a frame that was cut ends with an early TLAST and is
       dropped, so frames are aligned again from the next TLAST.
   * - ``rst_n`` against output traffic
     - the row in flight and every result not yet sent are lost. A result that
       left before the reset stays sent.
   * - ``rst_n`` against ring traffic
     - the ring's access and settings are kept. The next row takes a fresh
       snapshot while ``ring_clk`` runs as the specification requires from the
       reset until that row starts (section Resets).
   * - ``ring_rst_n`` against ring traffic
     - a write in progress and earlier written settings are lost. A read in
       progress returns zeros.
   * - ``ring_rst_n`` against a row start
     - the row takes either the snapshot taken before the reset or, after the
       ring leaves reset, one of the settings it then holds. The row start
       waits while the ring is in reset, unless the core had already loaded
       the settings.
   * - ``ring_rst_n`` against stream traffic
     - nothing is lost. A row in flight keeps its settings.
   * - both resets together
     - everything is at its reset value. The first row uses band 1 to 31 and
       floor 0, or a value written after the ring leaves reset and before its
       snapshot.
   * - ``ring_shift`` and ``ring_update`` at one edge
     - the update wins, sr keeps its value
   * - ring access during ring reset
     - ignored, including edges 1 and 2 after release
