MINV interface
==============

This document gives what is seen at MINV's ports and at the registers behind them, fully enough to verify
the block from. Cycle numbers count rising edges of ``clk``. "Sampled at edge e" means the port register
takes the value at edge e, "from edge e" means the output changes just after edge e, and cycle c is the
cycle that begins at edge c. The schedule
constants ``II`` (issue interval, 22 at the six multipliers of this build) and ``LATENCY`` (73) come from the schedule package
``rtl/minv_schedule_pkg.sv``.

Ports
-----

Every functional, BIST and status port is registered at its edge of the block. The test ports are not.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - edge
     - meaning
   * - ``clk``
     - 1
     - in
     - north
     - core clock, 120 MHz (130 MHz in the faster grade) in ``func`` and ``bist``, 25 MHz in ``shift``
   * - ``rst_n``
     - 1
     - in
     - north
     - asynchronous reset, active low
   * - ``s_axis_tdata``
     - 128
     - in
     - west
     - stream data, eight 16-bit values a beat
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - 1 each
     - in
     - west
     - stream handshake, end of packet, configuration packet
   * - ``s_axis_tready``
     - 1
     - out
     - west
     - the block takes a beat at an edge where ``tvalid`` and ``tready`` are both high
   * - ``eq_addr``
     - 8
     - in
     - east
     - equalizer read address, ``{tone[6:0], word}``
   * - ``eq_rdata``
     - 128
     - out
     - east
     - the addressed output word
   * - ``bist_en``
     - 1
     - in
     - north
     - BIST mode
   * - ``bist_sel``
     - 3
     - in
     - north
     - macro: 0 to 3 input banks 0 to 3, 4 to 7 output banks 0 to 3
   * - ``bist_port``
     - 1
     - in
     - north
     - port of an output bank: 0 port A, 1 port B
   * - ``bist_addr``
     - 9
     - in
     - north
     - word address (input banks use bits 7:0)
   * - ``bist_din``, ``bist_bm``
     - 64 each
     - in
     - north
     - write data and bit mask (output banks use bits 31:0)
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - 1 each
     - in
     - north
     - memory enable, write enable, read enable of the selected macro and port
   * - ``bist_dout``
     - 64
     - out
     - north
     - read data of the selected macro (output banks in bits 31:0, upper bits zero)
   * - ``status_busy``, ``status_tone_done``, ``status_singular``, ``status_packet_done``, ``status_error``
     - 1 each
     - out
     - north
     - see Status
   * - ``scan_en``
     - 1
     - in
     - north
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - north
     - eight scan chains
   * - ``test_mode``
     - 1
     - in
     - north
     - test mode, bypasses the reset synchronizer

Reset
-----

``rst_n`` passes through a two-stage synchronizer and two more registers, the second of which drives the
reset tree, so the internal reset asserts and releases on clock edges. If ``rst_n`` is first sampled low at
edge ``a``, ``s_axis_tready`` is low from edge ``a + 2`` (the synchronizer's output clears its register
through its data input, on a timed path), and the internal reset asserts at edge ``a + 3``. If ``rst_n`` is
first sampled high at edge ``b``, the internal reset releases at edge ``b + 3``, and ``s_axis_tready`` can be
high from edge ``b + 4``. While the internal reset is asserted, ``bist_dout`` is zero and every status output
is low.

``eq_rdata`` is zero from edge ``a + 3`` until the first read after the release returns. ``eq_addr``
sampled at edge ``a - 2`` or earlier is served as usual, samples from edge ``a - 1`` to edge ``b + 2`` give
zero, and the sample at edge ``b + 3`` is the first that is served again, on ``eq_rdata`` from edge
``b + 7``. The read port's packet list is empty after a reset, so that sample and the ones after it go to
output half 0 until a packet is written.

The minimum reset length is four clock cycles of ``rst_n`` low. That covers the two synchronizer stages,
and clears every control register, every valid bit in the pipeline and the read port's packet list in one
edge of the asserted tree. A beat accepted at edge ``a + 2`` or earlier and not yet processed is lost.

Tones in flight are cut at the edge R at which the functional logic enters reset, which is ``a + 3`` for a
reset and ``e + 1`` for a BIST entry at edge e (BIST). Port A makes every write of cycle ``R - 1`` or
earlier and none after it, and no ``status_tone_done`` pulse is given from edge R on. A tone read in cycle
s therefore ends as follows.

.. list-table:: Tones in flight at edge R
   :header-rows: 1

   * - read cycle s
     - word 0 (cycle ``s + LATENCY - 1``)
     - word 1 (cycle ``s + LATENCY``)
     - ``status_tone_done`` (cycle ``s + LATENCY + 2``)
   * - ``R - LATENCY - 3`` or earlier
     - written
     - written
     - given
   * - ``R - LATENCY - 2`` or ``R - LATENCY - 1``
     - written
     - written
     - not given
   * - ``R - LATENCY``
     - written
     - not written
     - not given
   * - ``R - LATENCY + 1`` or later
     - not written
     - not written
     - not given

A reset leaves the banks' contents as they are. Every word that port A did not write again keeps its
earlier contents and can be read after the reset.

A reset does not end a BIST session. ``bist_en`` is sampled at every edge, also while ``rst_n`` or the
internal reset is asserted, so a reset with ``bist_en`` high is no change of ``bist_en``, and a change
sampled during a reset counts as at any other edge (BIST). The internal reset clears the BIST bus: a write
sampled at edge ``a + 1`` or earlier is made, a read sampled at edge ``a - 2`` or earlier returns its data,
every later request up to the one sampled at edge ``b + 3`` is dropped, and the request sampled at edge
``b + 4`` is the first that is taken, unless it falls in the window of a change of ``bist_en``.

With ``test_mode`` high, ``rst_n`` drives the reset tree directly, so that the tester controls it.

Estimator stream
----------------

Packets
~~~~~~~

A packet whose first beat has ``s_axis_tuser`` high is a configuration packet of one beat with
``s_axis_tlast`` high. ``s_axis_tuser`` is read only on a packet's first beat.

.. list-table:: Configuration beat
   :header-rows: 1

   * - bits
     - field
     - after reset
   * - 7:0
     - tone count, 1 to 128
     - 114
   * - 15:8
     - exponent bias, two's complement
     - 0
   * - 16
     - bank select: output half of the next data packet
     - 0
   * - 127:17
     - zero
     -

Any other packet is a data packet of exactly two beats for each tone of the configured count, the last with
``s_axis_tlast`` high. Beat 0 of a tone carries values v0 (bits 15:0) to v7 (bits 127:112), beat 1 carries v8
to v15. A data packet takes the configuration in force when its first beat is accepted (tone count, bias
and output half), and keeps it to the end, so a configuration packet never changes a packet already begun.
The output half alternates: each data packet takes the current output half, and the next one takes the other,
unless a configuration packet sets it again.

Malformed packets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration with tone count 0 or above 128
     - the whole configuration is ignored, ``status_error`` pulses
   * - configuration beat without ``s_axis_tlast``
     - the configuration takes effect, the beats up to the next ``s_axis_tlast`` are taken and dropped, ``status_error`` pulses
   * - configuration with tone count 0 or above 128 and without ``s_axis_tlast``
     - the configuration is ignored, the beats up to the next ``s_axis_tlast`` are taken and dropped, ``status_error`` pulses once
   * - data packet with ``s_axis_tlast`` before its last beat
     - the packet ends there; the loader writes zero beats for the rest of its tones (``s_axis_tready`` low meanwhile), and ``status_error`` pulses; those tones are processed as written, so a tone that got no beat comes out singular
   * - data packet without ``s_axis_tlast`` on its last beat
     - the packet ends after its last beat; beats up to the next ``s_axis_tlast`` are taken and dropped, ``status_error`` pulses

The processing of a packet never depends on its data, so a malformed packet's tones keep the grid and the
latency.

Flow control
~~~~~~~~~~~~

``s_axis_tready`` is registered. It is low:

* in one cycle of every issue interval, at a fixed phase, because the input banks' single port is then
  reserved for a tone read whether or not a tone issues;
* in the cycle after each cycle in which both input halves hold packets and neither is free, except while
  beats are dropped (Malformed packets), which are still taken by the alternating rule below; only the beat
  after the dropped ``s_axis_tlast`` needs a free half;
* while the loader writes zero beats for an early ``s_axis_tlast``;
* during reset as given above, and in BIST mode.

An input half is free from edge s, where s is the cycle in which its packet's last tone is read.

Because ``s_axis_tready`` is registered, the loader sets it one cycle ahead and reckons with a transfer at
every edge at which it is high. A beat after a packet's last beat begins a new packet, which needs a free
half. So ``s_axis_tready`` is low in the cycle after each cycle in which it was high and the other input half
was not free, once the packet's second-to-last beat has been taken; before that, the other half does not
lower it.

The loader takes a beat at the edge that accepts it, unless the beat waits in the port register as below.
When an early ``s_axis_tlast`` is sampled at edge e, the loader writes that beat in cycle e and the missing
beats as zeros, one in each cycle from cycle ``e + 1``, except in cycles of phase ``II - 1``. If the last zero
beat is written in cycle f, ``s_axis_tready`` is low from edge ``e + 1`` to edge f and high from edge
``f + 1``, unless edge ``f + 1`` begins the reserved cycle, the other input half is not free in cycle f, or a
beat was taken at edge ``e + 1``. Such a beat waits in the port register. The loader takes it at edge t, the
first edge from ``f + 1`` that begins a cycle not of phase ``II - 1`` and, for a data beat, finds an input half
free (a configuration beat needs none). ``s_axis_tready`` is low from edge ``f + 1`` to edge t and can be high
from edge ``t + 1``.

Processing
----------

The sequencer issues tones on a free-running grid of ``II`` cycles. A tone is read from the input banks in a
cycle of phase 0, and a loaded packet's first tone is read at the first phase-0 cycle that is at least three
cycles after the edge that accepted the packet's last beat (or, for a packet that ended early, edge f of
Flow control). Its other tones
follow every ``II`` cycles, and the next packet, if loaded, follows with no idle interval.

A tone's second output word is written ``LATENCY`` cycles after its read, and its first word one cycle
before, so results are written in issue order, exactly ``II`` cycles apart within a packet.

Output banks and read port
--------------------------

Output words
~~~~~~~~~~~~

Each tone gives two 128-bit words, each value as a 15-bit two's-complement mantissa under one shared exponent.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - 0
     - 127:120
     - exponent field, two's complement: the group exponent plus the packet's bias; zero for a singular tone
   * - 0
     - 119:0
     - mantissa of v7 (bits 119:105) down to v0 (bits 14:0)
   * - 1
     - 127:121
     - zero
   * - 1
     - 120
     - singular flag
   * - 1
     - 119:0
     - mantissa of v15 (bits 119:105) down to v8 (bits 14:0)

Value i of the inverse is ``mantissa_i * 2^(exponent field - bias)`` for every tone whose singular flag is
clear. A tone is singular when its determinant product is zero, or when its group exponent plus the bias
lies outside -128 to 127, so that its field could not hold it. A singular tone has zero mantissas, a zero
exponent field and the singular flag set. Release 6.0 and earlier write a tone out of range with its
mantissas and the field limited to -128 or 127, for which the value rule does not hold, and with the
singular flag clear; release 6.1 writes it as singular. The value order is that of the inputs
(specification, Input values).

Addresses
~~~~~~~~~

Output bank b holds bits ``32b + 31`` to ``32b`` of every word at address ``{half, tone[6:0], word}``. Port A
writes, port B reads. The input banks hold a tone at address ``{half, tone[6:0]}``, bank b holding values
``4b`` to ``4b + 3``, value ``4b + j`` in bits ``16j + 15`` to ``16j``. The first data packet after a reset
or a BIST session loads into input half 0, and the input halves alternate.

Read port
~~~~~~~~~

``eq_addr`` sampled at edge e gives the addressed word on ``eq_rdata`` from edge ``e + 4`` to edge
``e + 5``. The read latency is therefore four cycles, and a new address can be given every cycle.

The read port keeps a list, in write order, of up to four packets that the writer has begun and the equalizer
has not finished, each with its output half and tone count. A packet joins the list in the cycle W in which
port A writes its first word (cycle ``LATENCY - 1`` of its first tone). ``eq_addr`` sampled at edge W or later
finds it listed, and a sample at edge ``W - 1`` or earlier does not. Reads go to the half of the oldest packet
in the list. When ``eq_addr`` addresses the second word of that packet's last tone, the read port marks it
finished, and at the next sample of ``eq_addr = 0`` it leaves the list, so that read and the ones after it go
to the next packet. Idle addresses between the last word and 0 do not matter, but an idle equalizer must not
address the last word of a packet and then 0 again before the next packet is due. With the list empty, reads
go to the half of the packet that left it last (half 0 after a reset or a BIST session). So while a finished
packet is still listed, a step at address 0 sampled at edge W or later goes straight to the joining packet,
and a step sampled earlier empties the list, so that the samples up to edge ``W - 1`` go to the half of the
packet that left. A packet that would join a list of four is not listed, and ``status_error`` pulses, also
when a step at address 0 sampled at edge ``W - 1`` lets the oldest packet leave.

The equalizer must not read a tone before it is written. For a word that port A writes in cycle W,
``eq_addr`` sampled at edge ``W - 2`` or earlier returns the earlier contents, a sample at edge ``W - 1``
returns undefined data, and a sample at edge W or later returns the new word.

Status
------

.. list-table::
   :header-rows: 1

   * - output
     - meaning
   * - ``status_busy``
     - high, one cycle later, while a packet is being loaded, a loaded packet waits, or a tone is in the
       pipeline. A data packet counts as loading from edge ``t + 2``, where the loader takes its first beat
       at edge t (Flow control); configuration beats and dropped beats do not count. A tone counts as in the
       pipeline from its read to the end of the issue interval that holds its ``status_tone_done`` pulse
   * - ``status_tone_done``
     - high for one cycle, in cycle ``LATENCY + 2`` of each tone (two cycles after its second word is written)
   * - ``status_singular``
     - high with ``status_tone_done`` when the tone is singular, which is when its word 1 has the singular flag
       set: a zero determinant product, also for a tone of a malformed packet, or from release 6.1 an exponent
       out of range (Output words)
   * - ``status_packet_done``
     - high with ``status_tone_done`` of a packet's last tone
   * - ``status_error``
     - high for one cycle, from edge ``t + 2`` for a malformed packet, where the loader takes the beat that
       shows the fault at edge t (Flow control), and from edge ``W + 1`` for a list overflow (Read port).
       Causes whose pulses fall in one cycle give one pulse

BIST
----

The BIST bus serves the chip's BIST controller on the core clock. The bus is sampled at edge e, registered
again near the macros at edge ``e + 1``, and reaches the selected macro's BIST pins in cycle ``e + 1``, while
every macro and port not selected keeps its BIST memory enable low. A request is an edge that samples
``bist_men`` high, and ``bist_wen`` and ``bist_ren`` are ignored at other edges. ``bist_wen`` writes the bits
of ``bist_din`` that are set in ``bist_bm``, and ``bist_ren`` reads the word. A request with both returns the
stored word after the masked write, as the macros' write-through does, and a request with neither changes
nothing. A read's data is on ``bist_dout`` from edge ``e + 4`` until the next read's data replaces it, so
idle cycles, writes and requests without a read leave it as it is, whichever macro they select.

When ``bist_en`` changes (sampled at edge e), every functional and BIST memory enable at the macros is low
in cycles ``e + 1`` and ``e + 2``, and the macros' BIST_EN pins change at edge ``e + 2``. Functional enables
resume in cycle ``e + 3``, and BIST enables in cycle ``e + 4``, with the first request, sampled at edge
``e + 3``. The BIST controller therefore keeps ``bist_men`` low at the edge that samples the change and at
the two edges after it; a request in that window is dropped. ``bist_en`` is sampled at every edge, also
during a reset (Reset).

If ``bist_en`` is first sampled high at edge e and first sampled low again at edge x, the stream input,
sequencer, pipeline, writer, read port and status outputs are held in reset from edge ``e + 1`` to edge
``x + 1``, and then start again as after a reset. ``s_axis_tready`` and every status output are low in
cycles ``e + 1`` to ``x + 1``, and ``s_axis_tready`` can be high from edge ``x + 2``. The tones in flight
are cut at edge ``e + 1`` (Reset). ``eq_addr`` sampled at edge ``e - 4`` or earlier is served as usual,
samples from edge ``e - 3`` to edge ``x + 1`` give zero, and the sample at edge ``x + 2`` is the first that
is served after the session, on ``eq_rdata`` from edge ``x + 6``. It goes to output half 0, and the banks
keep what the session left in them. The first sample served comes one edge later than after a reset,
because the read for a sample at edge ``x + 1`` would fall in cycle ``x + 2``, where the enables are held
low.

A reset during a session does not end this hold. The functional logic is held in reset while either the
session (edges ``e + 1`` to ``x + 1``) or the internal reset (edges ``a + 3`` to ``b + 3``) holds it, so with
the two overlapping it starts again at the later of edges ``x + 1`` and ``b + 3``, and no beat is taken
before. A session whose ``bist_en`` is first sampled high at edge ``b + 3`` is an entry at ``e = b + 3``: the
functional logic, released at edge ``b + 3``, is held again from edge ``b + 4``, and no beat is taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - tone read against a load write on the input banks
     - the read has the cycle; ``s_axis_tready`` is low one cycle earlier at that phase every interval, so no beat waits
   * - a write of output half h against reads of half h
     - the equalizer finishes a packet before the writer returns to its half (a system rule); a sample at edge ``W - 1`` of the word written in cycle W is undefined (Read port)
   * - a packet's join in cycle W against reads on an empty list or a step at address 0
     - samples from edge W go to the joining packet, earlier ones to the half served before (Read port)
   * - equalizer read of a tone not yet written
     - returns the earlier contents of that address
   * - configuration packet while a data packet is loading or in flight
     - it takes effect from the next data packet's first beat
   * - ``bist_en`` rising during traffic
     - the packet loading is dropped, the tones in flight keep the port A writes of cycle e and earlier (Reset), and enables follow the BIST sequence above
   * - reset during a packet
     - the packet loading is dropped, the tones in flight keep the port A writes of cycle ``a + 2`` and earlier (Reset), and the banks keep their contents
   * - two status events in one cycle
     - ``status_tone_done`` and ``status_packet_done`` are high together; ``status_error`` causes whose pulses fall in one cycle give one pulse

Test ports
----------

``scan_en`` and ``test_mode`` drive the scan flops, the clock gates' test enables and the reset bypass
directly, without port registers. ``scan_in[k]`` feeds the first flop of chain k and ``scan_out[k]`` comes from
its last. In the RTL the scan chains do not exist yet and ``scan_out`` is zero. In ``func`` and ``bist``
modes ``scan_en`` and ``test_mode`` are low. In ``shift`` ``test_mode`` is high, and ``scan_en`` is high to shift
and low to capture, on the tester's clock of 40 ns; it changes in no other mode.

Throughput figures
------------------

In back-to-back packets of 114 tones, ``status_tone_done`` pulses every ``II`` cycles and
``status_packet_done`` every ``114 II`` cycles: 2,508 cycles (20.9 us) at six multipliers, 1,824 cycles (15.2 us) at
eight.
