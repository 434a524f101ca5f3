PIU interface
=============

The PIU takes the embedding rows of one sample at a time on its ingress port,
forms every pair of rows, and sends one output vector a sample on its egress
port: the dense row, then one requantized byte for each pair. A register port
on its own clock holds the requantization scale and the status. This note
gives what is seen at the ports and in the registers, fully enough to verify
the unit from. The arithmetic of a pair is in the pair arithmetic note.

Ports
-----

======================  ===  =====  ==========  =====================================
Port                    Dir  Width  Clock       Use
======================  ===  =====  ==========  =====================================
``clk``                 in   1      --          core clock, 1.125 GHz
``rst_n``               in   1      async       core reset, active low
``in_valid``            in   1      ``clk``     ingress beat valid
``in_ready``            out  1      ``clk``     ingress beat accepted
``in_data``             in   256    ``clk``     row elements
``in_side``             in   40     ``clk``     sideband of the beat
``out_valid``           out  1      ``clk``     egress word valid
``out_ready``           in   1      ``clk``     egress word taken
``out_data``            out  128    ``clk``     16 bytes of an output vector
``out_last``            out  1      ``clk``     last word of the vector
``reg_clk``             in   1      --          register clock, 100 MHz
``reg_rst_n``           in   1      async       register reset, active low
``reg_req``             in   1      ``reg_clk`` register request
``reg_we``              in   1      ``reg_clk`` 1 for a write
``reg_addr``            in   12     ``reg_clk`` byte address
``reg_wdata``           in   32     ``reg_clk`` write data
``reg_ack``             out  1      ``reg_clk`` request done
``reg_rdata``           out  32     ``reg_clk`` read data, valid with ``reg_ack``
``scan_en``             in   1      --          scan shift enable
``scan_mode``           in   1      --          test mode (reset bypass)
``scan_in``             in   36     --          scan chain inputs
``scan_out``            out  36     --          scan chain outputs
======================  ===  =====  ==========  =====================================

``reg_clk`` is asynchronous to ``clk``. In functional use ``scan_en`` and
``scan_mode`` are 0.

Ingress
-------

A beat is transferred on a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_ready`` does not depend on ``in_valid`` or
on the beat in the same cycle. While ``in_valid`` is high and ``in_ready`` is
low the sender holds the beat unchanged.

An int8 row takes two beats and an int4 row one.

==========  ==================================  ==========================
Row format  Beat                                Element ``e`` of the row
==========  ==================================  ==========================
int8        first (``in_side[39]`` = 0)         ``in_data[8e+7:8e]``,
                                                e = 0..31
int8        second (``in_side[39]`` = 1)        ``in_data[8(e-32)+7:8(e-32)]``,
                                                e = 32..63
int4        only (``in_side[39]`` = 0)          ``in_data[4e+3:4e]``,
                                                e = 0..63
==========  ==================================  ==========================

=================  ===============================================  =============
Sideband bits      Meaning                                          Read on
=================  ===============================================  =============
``[15:0]``         row scale ``s``, FP16                            first beat
``[31:16]``        row bias ``b``, FP16                             first beat
``[36:32]``        row index, 0 to 31                               every beat
``[37]``           1: the row is int4                               first beat
``[38]``           1: last row of the sample                        first beat
``[39]``           1: second beat of an int8 row                    every beat
=================  ===============================================  =============

Fields marked "first beat" are ignored on a second beat. Row 0 is the dense
row. The rows of a sample arrive in order from row 0, so a sample has ``F``
rows, ``F`` being the last row's index plus one, 1 to 32.

Framing
~~~~~~~

A beat is checked against the beat expected next:

* A first beat of row 0 (index 0, ``[39]`` = 0) always opens a new sample.
  If a sample is open, that sample is closed first, as below, and
  ``STATUS.FRAME`` is set.
* In an open sample, after a complete row ``r`` whose last flag is 0, the
  expected beat is the first beat of row ``r+1``. After the first beat of an
  int8 row ``r``, it is the second beat of row ``r``.
* A row is complete after its only beat (int4) or its second beat (int8). A
  complete row whose last flag is 1, or row 31, closes the sample normally.
* Any other beat in an open sample is a bad beat. It closes the sample, sets
  ``STATUS.FRAME``, and is dropped, as are later beats up to the next first
  beat of row 0.
* With no sample open, any beat but a first beat of row 0 is dropped. It sets
  ``STATUS.FRAME`` only after a sample that closed normally. After a core
  reset and after a bad beat, beats are dropped silently.

A sample that is closed early keeps its complete rows, so ``F`` is their
count. A sample with no complete row closes with ``F`` = 1, and the elements
of row 0 that did not arrive are sent as zero. Every opened sample gives
exactly one output vector, in the order in which the samples were opened.

The core sets ``STATUS.FRAME`` at most 3 ``clk`` cycles after the beat that
sets it, except for one case. A first beat of row 0 waits in the ingress
until its sample can open on a partition (see Partition ports), and the
ingress takes at most one more beat behind it. That beat is checked only once
the sample has opened, so its ``FRAME`` can come much later.

Scale of a sample
~~~~~~~~~~~~~~~~~

A sample is requantized with the scale that the core holds when its first
beat is accepted (see Registers for when a written ``SCALE`` reaches the
core).

Egress
------

A word is transferred on a rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high, it stays high and
``out_data`` and ``out_last`` stay unchanged until the word is taken. The
delay from a sample's last beat to its first word is free.

A sample's output vector has ``N = 64 + F(F-1)/2`` bytes, sent in
``ceil(N/16)`` words. Byte ``n`` is in word ``n/16`` at
``out_data[8m+7:8m]``, ``m = n mod 16``. Bytes after ``N`` in the last word
are zero, and ``out_last`` is high with the last word.

==============  ===========================================================
Bytes           Content
==============  ===========================================================
0 to 63         the dense row, element ``e`` at byte ``e``, int4 elements
                sign-extended to int8
64 onwards      one byte ``z(i, j)`` for each pair, in the order
                (1,0), (2,0), (2,1), (3,0), ... (F-1, F-2): ``i`` from 1 to
                F-1, and for each ``i``, ``j`` from 0 to ``i``-1
==============  ===========================================================

``z(i, j)`` is the pair arithmetic's byte with anchor row ``a = i`` and
streamed row ``b = j``. A vector with ``F`` = 27 has 415 bytes in 26 words.

Registers
---------

A transfer completes on a rising edge of ``reg_clk`` at which ``reg_req``
and ``reg_ack`` are both high. The requester holds ``reg_we``, ``reg_addr``
and ``reg_wdata`` unchanged from raising ``reg_req`` until that edge.
``reg_ack`` is never high in two cycles in a row, so a ``reg_req`` held high
makes one transfer every second cycle at best. A transfer completes on the
second rising edge of ``reg_clk`` after ``reg_req`` rises, or after the
previous transfer while ``reg_req`` stays high (after a register reset, see
Resets). ``reg_rdata`` is the read data in the cycle of ``reg_ack`` and zero
for a write. A read returns the register as it stood in the cycle before
``reg_ack`` rose. Address bits ``[1:0]`` are ignored. An unmapped address
reads zero and ignores writes.

=======  ==========  ======  ================  ==================================
Address  Name        Access  Reset             Content
=======  ==========  ======  ================  ==================================
0x000    ``ID``      RO      ``0x5049_5501``   identification
0x004    ``SCALE``   RW      ``0x3F80_0000``   requantization scale ``os``, FP32
0x008    ``STATUS``  see     0                 status bits below
0x00C    ``CONFIG``  RO      see               ``[7:0]`` lanes a partition
                                               (16), ``[11:8]`` partitions (4)
=======  ==========  ======  ================  ==================================

========  ===========  ======  ==================================================
Bit       Name         Access  Set when
========  ===========  ======  ==================================================
0         ``FRAME``    W1C     a framing rule above closed a sample early or
                               found a stray beat
1         ``SPECIAL``  W1C     a pair byte was a defined byte (an infinite or NaN
                               input, or a NaN result)
8         ``PENDING``  RO      the core does not yet hold the register's current
                               ``SCALE`` or a requested clear
========  ===========  ======  ==================================================

``FRAME`` and ``SPECIAL`` are kept in the core and read through
synchronizers, so a read shows an event from at most 4 ``reg_clk`` cycles
earlier. Writing 1 to one of them clears it in the core. A clear and an
event in the same core cycle leave the bit set. ``SPECIAL`` is set in the
core before the first word of the vector that holds the defined byte is sent.

The core holds its own copy of ``SCALE``. The register side sends it across
on a request and acknowledge handshake whenever the register differs from the
value last acknowledged, whenever a clear is requested, after a register
reset, and whenever the core reports that it holds no valid copy (after a core
reset). ``PENDING`` is 1 from the edge that completes a write that changes
``SCALE`` or requests a clear, or from the assertion of ``reg_rst_n``, until
such a transfer has finished and the copy matches the register. A write of
the value that ``SCALE`` already holds, or a ``STATUS`` write with bits 0 and
1 both 0, starts no transfer and leaves ``PENDING`` as it is. ``PENDING``
also reads 1 after a core reset, from at most 3 ``reg_clk`` cycles and 3
``clk`` cycles after ``rst_n`` falls until the transfer after the release has
finished, because the core then holds no valid copy. While the core sees
``PENDING`` as 1 (up to 3 ``clk`` cycles late), ``in_ready`` is low. So:

* a sample whose first beat is accepted before the write's edge uses the old
  scale
* a sample whose first beat is accepted more than 3 ``clk`` cycles after it
  uses the new scale or a later one
* in between, the order of the write and the beat is free, and the sample
  uses one of the two

A transfer takes at most 8 ``reg_clk`` cycles and 8 ``clk`` cycles.

Resets
------

Both resets are asserted asynchronously and released through two-flop
synchronizers. ``in_ready`` and ``out_valid`` are low from the assertion of
``rst_n``, and ``reg_ack`` from the assertion of ``reg_rst_n``, until the
release has passed the synchronizer.

===============  ==================  ===================================================
Reset            Minimum length      Effect
===============  ==================  ===================================================
``rst_n``        16 ``clk`` cycles   Drops every sample in flight, partly sent vectors
                                     included, and clears ``FRAME``, ``SPECIAL`` and the
                                     core's copy of ``SCALE``. The registers keep their
                                     values. After release ``in_ready`` stays low until a
                                     transfer has loaded the copy, then beats are dropped
                                     up to the first beat of a row 0.
``reg_rst_n``    4 ``reg_clk``       Returns ``SCALE`` and ``STATUS.PENDING`` handling to
                 cycles              their reset values and starts a transfer of the
                                     reset ``SCALE``. Samples in flight keep their scale
                                     and finish. ``in_ready`` is low from at most 3
                                     ``clk`` cycles after the assertion until the
                                     transfer has finished. A clear that has not
                                     reached the core when ``reg_rst_n`` asserts may
                                     be lost.
both             both lengths        As both together. The first transfer after the
                                     later release loads the register's value.
===============  ==================  ===================================================

The minimum lengths cover the two-flop synchronizers, the reset pipeline to
the partitions and the handshake state on the reset side. A request on the
register port in the first cycle after ``reg_rst_n`` rises is held until the
release has passed the synchronizer (two edges) and ``reg_ack`` has been
registered (one more), so it completes on the fourth rising edge of
``reg_clk`` after the release at the earliest. A beat offered in the first
cycle after ``rst_n`` rises waits for ``in_ready``.

Scan
----

In shift mode (``scan_en`` = 1, ``scan_mode`` = 1) both clocks run at 10 ns
and the 36 chains shift one bit a cycle from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 31 lie in the partitions, 8 each (partition
``p`` has chains ``8p`` to ``8p+7``), chains 32 to 34 in the top on ``clk``
and chain 35 in the top on ``reg_clk``. The reset synchronizers are bypassed
while ``scan_mode`` is 1. Every flip-flop is on a chain except the
synchronizer stages and the unused spare flip-flops kept for changes.

Partition ports
---------------

The partition ``piu_part`` is placed four times. It sees only ``clk``. Every
port is registered next to its pin inside the partition.

=====================  ===  =====  ===============================================
Port                   Dir  Width  Use
=====================  ===  =====  ===============================================
``clk``                in   1      core clock
``rst_n``              in   1      synchronous reset from the top, active low
``row_we``             in   1      write a row word into the filling buffer
``row_addr``           in   6      word address, row * 2 + beat
``row_data``           in   256    the beat as received
``row_meta_we``        in   1      write a row's metadata
``row_meta_addr``      in   5      row index
``row_meta_data``      in   46     row scale, bias and row sum
``row_meta_int4``      in   1      1: the row is int4
``row_done``           in   1      the sample in the filling buffer is complete
``row_count``          in   6      ``F``, 1 to 32, with ``row_done``
``row_scale``          in   32     ``os`` of the sample, with ``row_done``
``row_free``           out  1      one-cycle pulse: a row buffer became free
``res_valid``          out  1      one pair byte
``res_data``           out  8      the byte
``res_last``           out  1      last pair of the sample
``res_special``        out  1      the byte is a defined byte
``scan_en``            in   1      scan shift enable
``scan_mode``          in   1      test mode
``scan_in``            in   8      chain inputs
``scan_out``           out  8      chain outputs
=====================  ===  =====  ===============================================

``row_meta_data`` holds the row scale in ``[15:0]``, the bias in ``[31:16]``
and the row sum in ``[45:32]``. An int4 row is one word at address
``row * 2``.

The partition has two row buffers, each a row SRAM and a metadata SRAM, and
both are free after reset. The top keeps a credit for each free buffer: it
opens a sample on a partition only with a credit, takes the credit, and gets
it back with each ``row_free`` pulse. Writes go to the buffer being filled,
and ``row_done`` makes it ready. The partition runs ready samples in the order
of their ``row_done``. A sample gives ``F(F-1)/2`` result bytes, one
``res_valid`` at most every ``64/LANES`` cycles, in pair order, with
``res_last`` on the last. A sample with ``F`` = 1 gives none and frees its
buffer at once.

A pair is issued in the cycle in which the partition reads its first row
word. Its byte is on ``res_data`` exactly 16 cycles after the issue and in
its staging word in the top's packer exactly 19 cycles after the issue, so
within the 21-cycle depth.
