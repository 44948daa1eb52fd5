Bayeux-CSITX interface specification
=====================================

This page gives what you see at the ports and registers of ``csitx``, fully enough to verify the block from. The coding rules, the packet format and the link restart are in the Bayeux-CSITX specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - clk_core
     - in
     - 1
     -
     - south
     - core clock, 900 MHz
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - south
     - core domain reset, active low
   * - pix_valid
     - in
     - 1
     - clk_core
     - south
     - the four pixels on ``pix_data`` are valid
   * - pix_frame_start
     - in
     - 1
     - clk_core
     - south
     - first pixel of a frame
   * - pix_line_start
     - in
     - 1
     - clk_core
     - south
     - first pixel of a line
   * - pix_frame_end
     - in
     - 1
     - clk_core
     - south
     - last pixel of a frame
   * - pix_data
     - in
     - 40
     - clk_core
     - south
     - quarter k in bits 10k+9 to 10k
   * - pix_ready
     - out
     - 1
     - clk_core
     - south
     - a frame may start
   * - clk_ppi
     - in
     - 1
     -
     - north
     - PPI word clock, 281.25 MHz
   * - rst_ppi_n
     - in
     - 1
     - asynchronous
     - north
     - PPI domain reset, active low
   * - ppi_request_hs
     - out
     - 1
     - clk_ppi
     - north
     - high-speed burst request
   * - ppi_ready_hs
     - in
     - 1
     - clk_ppi
     - north
     - the PHY takes the word on ``ppi_data``
   * - ppi_data
     - out
     - 64
     - clk_ppi
     - north
     - lane k in bits 16k+15 to 16k
   * - ppi_upper_valid
     - out
     - 4
     - clk_ppi
     - north
     - the high byte of lane k is valid
   * - clk_reg
     - in
     - 1
     -
     - north
     - register clock, 100 MHz
   * - rst_reg_n
     - in
     - 1
     - asynchronous
     - north
     - register domain reset, active low
   * - reg_req
     - in
     - 1
     - clk_reg
     - north
     - transfer request
   * - reg_write
     - in
     - 1
     - clk_reg
     - north
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 8
     - clk_reg
     - north
     - register index
   * - reg_wdata
     - in
     - 32
     - clk_reg
     - north
     - write data
   * - reg_ack
     - out
     - 1
     - clk_reg
     - north
     - transfer done
   * - reg_rdata
     - out
     - 32
     - clk_reg
     - north
     - read data, valid with ``reg_ack``
   * - scan_en
     - in
     - 1
     -
     - north
     - scan shift enable
   * - scan_mode
     - in
     - 1
     -
     - north
     - test mode: bypasses reset synchronizers, opens clock gates
   * - scan_in
     - in
     - 11
     - per chain
     - north
     - chain inputs
   * - scan_out
     - out
     - 11
     - per chain
     - north
     - chain outputs

Every output is driven from a flop. The flops reset synchronously, so ``pix_ready``, ``ppi_request_hs`` and ``reg_ack`` fall at the first edge of their clock after the reset pin is asserted. Hold each reset pin low for at least 250 ps. A shorter pulse can leave the pin's reset synchronizer half cleared. A pulse of that length resets its domain wherever it falls between two clock edges. In functional mode ``scan_en`` and ``scan_mode`` must be 0.

Pixel port
----------

The readout starts a frame only in a cycle in which ``pix_ready`` is high, by asserting ``pix_frame_start``, ``pix_line_start`` and ``pix_valid`` together. Every line carries exactly 2,048 valid beats, the first with ``pix_line_start``. The last beat of the frame carries ``pix_frame_end``. The next ``pix_frame_start`` follows at least 16 cycles after ``pix_frame_end``. ``pix_valid`` may be low in any cycle, and lines may follow each other with no gap.

``pix_ready`` is low while the core domain is in reset or in a link restart, while ``CONTROL.enable`` is 0, while the core holds no committed configuration, and while two frames wait in the merge. It rises again without any action of the readout. A frame that started while ``pix_ready`` was high is coded to its end even if ``pix_ready`` falls. A ``pix_frame_start`` in a cycle in which ``pix_ready`` is low is ignored, and so is every beat until a frame start is accepted.

PPI port
--------

The transmitter raises ``ppi_request_hs`` only while ``ppi_ready_hs`` is low. While ``ppi_request_hs`` is high, ``ppi_data`` and ``ppi_upper_valid`` hold the current word. The PHY takes the word in a cycle in which ``ppi_ready_hs`` is high, and the next word is presented in the following cycle. ``ppi_ready_hs`` may fall during a burst to stall it. The transmitter lowers ``ppi_request_hs`` in the cycle after the last word of the burst has been taken.

The byte and lane order, the spacer words between packets and the two burst modes are in the specification's sections on packets and PPI.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` is high. ``reg_ack`` is high for one cycle, in the cycle after the block first sees ``reg_req`` high with ``reg_ack`` low. A write takes effect at the clock edge that raises ``reg_ack``, and a read returns ``reg_rdata`` with ``reg_ack``. The host may present the next transfer in the cycle after ``reg_ack``, so transfers can follow each other every second cycle. ``reg_ack`` is never high while the register domain is in reset, and a request held across the end of a reset is answered as a new one.

Registers
---------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. Addresses not listed read 0 and ignore writes, and are still acknowledged.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - read
     - 0x43535803
     - block identifier and revision (revision 3 from release 1.2, 2 in release 1.1, 1 in release 1.0)
   * - 0x01
     - CONTROL
     - read, write
     - 0x0
     - bit 0 enable, bit 1 burst_per_packet, bits 3:2 virtual channel
   * - 0x02
     - BUDGET
     - read, write
     - 1216
     - bits 13:0 rate-control budget in bits per 256 pixels
   * - 0x03
     - LOWER
     - read, write
     - 912
     - bits 13:0 lower threshold in bits per 256 pixels
   * - 0x04
     - RATE
     - read, write
     - 0x40
     - bits 7:0 hold-off in pixels, bits 10:8 t_min
   * - 0x05
     - DELIMITER
     - read, write
     - 16
     - bits 7:0 spacer words between packets of a burst
   * - 0x06
     - COMMIT
     - read, write
     - 0x0
     - write 1 to bit 0 to commit the shadow set. Bit 0 reads 1 until the register side sees that the core has taken the set, up to four ``clk_reg`` cycles after the take, and a ``COMMIT`` written while it reads 1 is ignored
   * - 0x07
     - STATUS
     - read, write 1 to clear
     - 0x0
     - bits 3:0 truncation in slice k, bit 4 line dropped, bit 5 frame cut by a link restart, bit 6 packet cut by a core reset
   * - 0x08
     - FRAMES
     - read
     - 0x0
     - bits 15:0 Frame End packets sent, wrapping
   * - 0x09
     - DROPPED
     - read
     - 0x0
     - bits 15:0 frames cut by a link restart, wrapping

A write of a hold-off below 16 stores 16. ``CONTROL.enable`` acts directly, through a synchronizer. The other fields of ``CONTROL`` and the registers ``BUDGET``, ``LOWER``, ``RATE`` and ``DELIMITER`` form the shadow set, which reads back as written and reaches the data path only through a commit.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to a shadow register while a commit is pending
     - the shadow register changes; the pending set does not
   * - ``COMMIT`` written while a commit is pending
     - ignored; the pending set is taken as it was
   * - commit close to a frame start
     - the core takes the whole set at that frame start or at the next one, and no frame uses parts of two sets. The take is at the ``clk_core`` edge after the one that samples the frame-start beat on the pixel inputs. A ``COMMIT`` acknowledged at least one ``clk_reg`` and three ``clk_core`` cycles (13.3 ns at the nominal clocks) before the edge that samples the beat is taken at that frame start, and closer to it the order is free. A ``COMMIT`` acknowledged within three ``clk_reg`` and four ``clk_core`` cycles after ``COMMIT`` reads 0 again waits for the previous handshake to end, which adds up to two ``clk_reg`` and four ``clk_core`` cycles to that lead
   * - read of ``FRAMES`` or ``DROPPED`` in the cycle the count changes
     - returns the old or the new value; the order is free
   * - write 1 to a ``STATUS`` bit in the cycle its event arrives
     - the bit stays set, so the event is never lost
   * - two events of one ``STATUS`` bit close together
     - the bit is set once
   * - ``CONTROL.enable`` cleared during a frame
     - the frame is completed, and ``pix_ready`` falls
   * - ``rst_reg_n`` during a transfer
     - the transfer is not acknowledged; the registers return to their defaults, the defaults are committed and taken at the next accepted frame start
   * - ``rst_core_n`` during a frame
     - link restart: an open packet is completed with filler and a failing CRC, Frame End follows, and ``pix_ready`` rises once the restart is complete. That frame is counted in ``DROPPED``. A frame whose Frame Start the PHY has not taken is discarded without a count, because the reset erases the core's record of accepted frames. The merge still writes the words that it decides up to the third ``clk_core`` edge after ``rst_core_n`` falls. The PPI side sends them if it reads them before it sees the restart, so a Frame Start among them opens a frame that the restart then closes and counts
   * - ``rst_core_n`` while a set is committed or a commit is pending
     - the core keeps its committed set through the reset, and a pending commit is taken at the first accepted frame start after it. Shadow writes during the reset do not reach the pending set
   * - ``rst_ppi_n`` during a burst, between the bursts of an open frame, or while a finished frame waits for the PHY
     - the burst ends at once. Every accepted frame whose Frame End the PHY has not taken is dropped and counted in ``DROPPED``, and ``STATUS`` bit 5 is set. The next accepted frame starts clean
   * - ``rst_core_n`` during the restart that a ``rst_ppi_n`` started
     - the cut is counted in ``DROPPED`` once, whether the core reset comes before or after the core has counted it. The count is that of the PPI reset alone: every frame that started at least one ``clk_core`` cycle before ``rst_core_n`` falls and whose Frame End the PHY has not taken, a frame whose Frame Start never reached the PHY included. The core learns of the PPI reset at most one ``clk_ppi`` and three ``clk_core`` cycles after ``rst_ppi_n`` (under 6.9 ns at the nominal clocks). A core reset counts the cut from two ``clk_core`` cycles before then, that is from one ``clk_ppi`` and one ``clk_core`` cycle after ``rst_ppi_n`` (under 4.7 ns). A core reset before then can leave the frame uncounted, and one before the core learns of the PPI reset can also count a frame whose Frame End the PHY took just before ``rst_ppi_n``. In release 1.1 the cut was counted from one ``clk_ppi`` and three ``clk_core`` cycles (under 6.9 ns)
   * - ``rst_ppi_n`` after ``rst_core_n``, before the PHY takes the restart's Frame End
     - the frame that the PHY had open is counted in ``DROPPED`` once the PPI side has started its flush, one ``clk_ppi`` edge after it sees the core's request. That is at most one ``clk_core`` and four ``clk_ppi`` cycles after ``rst_core_n`` (under 15.4 ns at the nominal clocks), or three ``clk_ppi`` cycles (under 11.8 ns) when the request's synchronizer settles in its first cycle, as it always does in a zero-delay simulation. The filler and the restart's Frame End stop with the PPI reset. A PPI reset before then can leave the frame uncounted. If the frame's own Frame End was already waiting at the PHY when the core reset came, the PPI side takes the frame as closed, and a PPI reset before the PHY takes that Frame End drops the frame without a count
   * - ``rst_core_n`` together with ``rst_reg_n``
     - the core drops its set. The register block commits its defaults, and the core takes them at once, before ``pix_ready`` rises. With ``rst_core_n`` asserted first, the two count as together when it is still low at the last ``clk_core`` edge before ``rst_reg_n`` falls, and either outcome can occur when it rose up to one ``clk_core`` cycle before that edge. With ``rst_reg_n`` asserted first, they count as together when the register domain is still in reset at the second ``clk_core`` edge after ``rst_core_n`` falls, and either outcome can occur when it is released between the last ``clk_core`` edge before ``rst_core_n`` falls and that second edge. The register domain is released at the second ``clk_reg`` edge after ``rst_reg_n`` rises. Otherwise each acts as a reset alone. The outcomes differ only in ``COMMIT``, which is accepted after the two together and ignored after ``rst_reg_n`` alone until the defaults are taken at the next accepted frame start. In release 1.1 ``rst_core_n`` had to stay low two ``clk_core`` cycles longer in the first order, and the register domain could be released three cycles earlier in the second
   * - ``rst_reg_n`` released while ``rst_core_n`` is still low
     - the defaults that the register block commits stay pending until ``rst_core_n`` is released, and a ``COMMIT`` written meanwhile is ignored. Write the set and ``COMMIT`` after ``pix_ready`` has risen, or after the first frame start
   * - ``rst_reg_n`` alone, then ``COMMIT`` before the next accepted frame start
     - the defaults are still pending, so the ``COMMIT`` is ignored and ``COMMIT`` reads 1 until that frame start. Because ``CONTROL.enable`` is 0 after the reset, write ``COMMIT`` again after the first frame has started with the defaults
   * - ``rst_core_n`` or ``rst_ppi_n`` just after an event
     - the event still reaches ``STATUS``, ``FRAMES`` and ``DROPPED``. A Frame End taken by the PHY is counted in ``FRAMES`` even if ``rst_ppi_n`` follows within a cycle. The Frame End that closes a cut frame counts in ``FRAMES`` as well as in ``DROPPED``
   * - ``rst_core_n``, ``rst_ppi_n`` or ``rst_reg_n`` asserted close to a clock edge of its domain
     - every count and flag changes as for a reset one edge earlier or later, never by part of a count, provided that each flop that samples the assertion settles within its cycle, as for any synchronizer. One case differs. A ``rst_ppi_n`` during a burst can clear ``ppi_upper_valid`` one edge before ``ppi_request_hs``, so that the PHY takes one more word of the cut packet with ``ppi_upper_valid`` at 0000. In release 1.1 such a ``rst_core_n`` could add any count from none to more than the frames cut to ``DROPPED``, and leave ``STATUS`` bit 5 apart from it
   * - frame start in the first cycle that ``pix_ready`` is high after a reset
     - accepted, and coded from its first pixel
   * - register access in the first cycle after ``rst_reg_n`` is released
     - acknowledged normally once the reset synchronizer has released the domain, at most three ``clk_reg`` cycles later
   * - ``ppi_ready_hs`` in the first cycle after ``rst_ppi_n`` is released
     - ignored while ``ppi_request_hs`` is low

Status events and counters cross into the register domain through synchronizers, so a read sees an event at most nine ``clk_reg`` cycles and five cycles of its own clock after it happened (under 108 ns at the nominal clocks), since an event that just misses a transfer waits for that transfer's acknowledge. Only ``rst_reg_n`` clears an event on its way, and an event within three ``clk_reg`` cycles and three cycles of its own clock after ``rst_reg_n`` is released (under 45 ns at the nominal clocks) can be lost with it. At power-up, start all three clocks and hold ``rst_reg_n`` low for at least three ``clk_core`` and three ``clk_ppi`` cycles while ``rst_core_n`` and ``rst_ppi_n`` are low too, so that the crossings and the core's set start cleared.
