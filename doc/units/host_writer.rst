Host writer
===========

The host writer (``smr_host_writer``) writes 50 Hz records, raw capture
records and index results into the two host buffers. It fills one buffer
while the host reads the other, and hands a buffer to the host only when it
is full. The record format is also coded in ``model/smr_model/records.py``.

Records
-------

Every record is 4 words, so a buffer holds 128 records. Record ``k`` of a
buffer starts at word ``4 * k``.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - 50 Hz record (type 1)
     - capture (type 2)
     - result (type 3)
   * - 0
     - 31:28
     - 1
     - 2
     - 3
   * - 0
     - 27:26
     - band
     - band
     - band
   * - 0
     - 25:23
     - channel
     - channel
     - channel
   * - 0
     - 22:16
     - 0
     - 0
     - 0
   * - 0
     - 15:0
     - sequence
     - sequence
     - sequence
   * - 1
     - 31:0
     - ``record_phase``
     - prompt I (31:16), prompt Q (15:0)
     - S4 (31:16), sigma-phi (15:0)
   * - 2
     - 31:0
     - ``record_intensity``
     - 0
     - count (27:16), ``window_count`` (15:0)
   * - 3
     - 31:0
     - 0
     - 0
     - 0

The sequence counts the records written since the last ``rx_reset``, modulo
2^16, so it runs on from one buffer to the next. A gap does not show a drop,
which ``records_dropped`` counts. The window number in a result is the value
of ``window_count`` before the window's own increment, so the first window
after a receiver reset is window 0. S4 and sigma-phi are in the formats of
the index engine. A word that has not been written since power-up reads as
an unknown value, because the buffers are not cleared by any reset. BIST
leaves them at zero.

The sources are as follows.

.. list-table::
   :header-rows: 1

   * - type
     - written when
   * - 50 Hz record
     - ``record_valid`` while ``record_en`` is 1 (the loop engine sends none for a service during which the band-channel was enabled again)
   * - capture
     - ``report_valid`` for ``capture_band`` and ``capture_channel`` while ``capture_en`` is 1, one record for each dump (1 kHz on L1 and L5, 50 Hz on L2)
   * - result
     - ``result_valid``, always

Queue
-----

The sources feed one queue of 4 records. Sources that fire in the same cycle
enter it in the order result, 50 Hz record, capture. A record that finds no
room is dropped, ``records_dropped`` increments (it saturates at 0xFFFF), and
``record_drop_event`` pulses once for the cycle. The writer takes the oldest
record and writes its four words in four cycles. The buffer wrapper gives the
writer priority, so every write is taken in its cycle.

Buffers
-------

.. list-table::
   :header-rows: 1

   * - output
     - meaning
   * - ``buffer_host_index``
     - the buffer that is not being filled, which is the one the host reads
   * - ``buffer_host_held``
     - 1 while the host holds ``buffer_host_index`` and has not released it
   * - ``buffer_fill``
     - words written in the buffer being filled, 0 to 512, in steps of 4
   * - ``buffer_swap_event``
     - one-cycle pulse when a full buffer is handed to the host

When the buffer being filled holds 128 records and the host holds nothing,
the writer hands it over in the next cycle. ``buffer_host_index`` then points
to it, ``buffer_host_held`` is set, ``buffer_swap_event`` pulses, and filling
starts again from word 0 of the other buffer. A write of ``BUFFER_RELEASE``
pulses ``buffer_release``, which clears ``buffer_host_held``. A release while
nothing is held has no effect. If the filling buffer becomes full while the
host still holds the other one, the writer stops, the queue fills, and new
records are dropped until you release. The handover then follows in the next
cycle and the queued records go to the new buffer.

A partly filled buffer is never handed over. To read the last records of a
run you must wait until 128 have been written.

After ``rst_n`` or ``rx_reset`` the writer fills buffer 0 from word 0,
``buffer_host_index`` is 1, ``buffer_host_held`` is 0, and the queue,
``buffer_fill``, the sequence and ``records_dropped`` are 0. Buffer 1 has no
valid records then, so read nothing before the first ``buffer_swap_event``.
The buffer contents are not changed by the reset. ``rx_reset`` takes effect
in its first cycle, a source that fires during it is ignored, and the first
record after it is taken normally.

Verification
------------

``tb/unit/run_host_writer.sh`` runs ``tb/unit/host_writer_tb.sv``. It fills
buffer 0 with a mix of the three types, with sources that fire in the same
cycle and captures of a channel that is not selected, and checks the handover
and every word against the offered records. It then fills buffer 1 while the
host holds buffer 0, offers 20 more records, and checks that 4 are queued and
16 dropped in 8 drop pulses. It releases, checks buffer 1 and that the 4 queued
records fill 16 words of buffer 0, turns the sources off, and applies ``rx_reset`` in
mid-traffic, after which buffer 0 fills from sequence 0. The run passes and
was seen to fail on a wrong capture type code. Reads by the host over SPI and
the saturation of ``records_dropped`` are not covered.
