Registers
=========

The ring reaches 16-bit registers at 8-bit addresses. All of them live in
the core domain except where noted. Reads of unused addresses return 0 and
writes to them are ignored. A read-only register ignores writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - R
     - 0x5254
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``learn`` (reads 1 while learning), bit 1 ``freeze`` (reads 1 while frozen, also after a trigger); each bit acts only when the written value differs from the value read back
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - bit 0 aligned, bit 1 frozen, bit 2 learning, bit 3 armed (``TEMPLATE_LEN`` not 0 and the template's last three entries and entry 0 loaded, so the compare is on), bits 7:4 lane usable, bit 8 trend wrapped (1,024 crossings written since the last release or reset), bit 9 log wrapped (512 segments written since then), bit 10 holdoff running (release 1.1)
   * - 0x03
     - ``THR_HIGH``
     - RW
     - 64
     - upper hysteresis threshold, 10-bit signed (sign-extended on read)
   * - 0x04
     - ``THR_LOW``
     - RW
     - -64
     - lower hysteresis threshold, 10-bit signed (sign-extended on read)
   * - 0x05
     - ``HOP_TOL``
     - RW
     - 256
     - residual that flags a hop, in frequency codes
   * - 0x06
     - ``TOL_SLOPE``
     - RW
     - 256
     - compare tolerance on ``slope20``
   * - 0x07
     - ``TOL_DURATION``
     - RW
     - 64
     - compare tolerance on the duration, in samples
   * - 0x08
     - ``TOL_FREQ``
     - RW
     - 64
     - compare tolerance on ``f_start``, in codes
   * - 0x09
     - ``TEMPLATE_LEN``
     - RW
     - 0
     - template length ``P``, 0 to 1,024 (a larger value is taken as 1,024 and reads back as 1,024); a write arms the template, and is ignored while learning
   * - 0x0A
     - ``LEARN_COUNT``
     - R
     - 0
     - entries written by learning
   * - 0x0B
     - ``TREND_NEXT``
     - R
     - 0
     - number of the next crossing to be written, 10 bits
   * - 0x0C
     - ``LOG_NEXT``
     - R
     - 0
     - number of the next segment to be written, 9 bits
   * - 0x0D
     - ``TRIG_COUNT``
     - R
     - 0
     - triggers since reset, saturating
   * - 0x0E
     - ``OVERFLOW_COUNT``
     - R
     - 0
     - blocks with more crossings than slots, saturating
   * - 0x0F
     - ``LANE_LOSS_COUNT``
     - R
     - 0
     - realignments caused by a lost lane, saturating
   * - 0x10
     - ``OCCUPANCY``
     - R
     - 0
     - synchronized buffer occupancy, 4 bits per lane, lane 0 in bits 3:0
   * - 0x11
     - ``HOLDOFF_LO``
     - RW
     - 0
     - trigger holdoff time in core cycles, bits 15:0 (release 1.1)
   * - 0x12
     - ``HOLDOFF_HI``
     - RW
     - 0
     - trigger holdoff time, bits 20:16 in bits 4:0; bits 15:5 read 0 and ignore writes (release 1.1)
   * - 0x13
     - ``HOLDOFF_COUNT``
     - R
     - 0
     - triggers held off since reset, saturating (release 1.1)
   * - 0x20
     - ``MEM_SELECT``
     - RW
     - 0
     - SRAM 0 to 3 template, 4 to 7 trend, 8 and 9 log; a command for 10 to 15 completes at once and reads 0; bits 15:4 read 0 and ignore writes
   * - 0x21
     - ``MEM_ADDR``
     - RW
     - 0
     - word address in the selected SRAM; bits 15:8 read 0 and ignore writes
   * - 0x22
     - ``MEM_CMD``
     - RW
     - 0
     - write 1 reads the word into ``MEM_DATA``, 2 writes ``MEM_DATA`` to it; other values do nothing; reads 0, because the write is acknowledged only when the access is done
   * - 0x24 to 0x27
     - ``MEM_DATA0`` to ``MEM_DATA3``
     - RW
     - 0
     - 64-bit holding register, ``MEM_DATA0`` holds bits 15:0
