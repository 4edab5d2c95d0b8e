Caisson-TXPM interface
======================

This is what is seen at the ports and registers of ``txpm``. The function
behind them (formats, arithmetic, pipeline timing, restarts) is given in the
*Caisson-TXPM specification*. Widths are for ``LANES`` = 4.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``clk``
     - 1
     - in
     -
     - core clock, 889 ps
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - core reset, active low, synchronized inside
   * - ``s_axis_tdata``
     - 128
     - in
     - clk
     - lane k in bits 32k+31 to 32k, I in the low half and Q in the high half
   * - ``s_axis_tvalid``
     - 1
     - in
     - clk
     - every valid beat is taken (no ready)
   * - ``m_axis_tdata``
     - 128
     - out
     - clk
     - same packing, registered
   * - ``m_axis_tvalid``
     - 1
     - out
     - clk
     - ``s_axis_tvalid`` delayed by two cycles, registered
   * - ``alarm_overpower``
     - 4
     - out
     - clk
     - one a lane, registered
   * - ``alarm_gain``
     - 4
     - out
     - clk
     - one a lane, registered
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - asynchronous
     - APB reset, active low, synchronized inside
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - pclk
     - APB4
   * - ``apb_paddr``
     - 14
     - in
     - pclk
     - byte address, every bit decoded
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     -
   * - ``apb_pstrb``
     - 4
     - in
     - pclk
     -
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - 0 outside a read's last access cycle, except while ``presetn`` has
       not yet reached the APB side (see `APB`_)
   * - ``apb_pready``, ``apb_pslverr``
     - 1 each
     - out
     - pclk
     - ``apb_pslverr`` is 0 outside an access's last cycle, except while
       ``presetn`` has not yet reached the APB side (see `APB`_)
   * - ``scan_en``
     - 1
     - in
     -
     - 1 in shift mode, 0 in functional mode
   * - ``scan_in``
     - 8
     - in
     - clk, pclk in shift
     - one a chain
   * - ``scan_out``
     - 8
     - out
     - clk, pclk in shift
     - tied low in the RTL, driven after stitching

PPROT is not a port. The block has no access protection, so integration
leaves the bus's PPROT unconnected.

Stream
------

Samples are signed Q1.15. A beat with ``s_axis_tvalid`` high is taken by
every enabled lane. Beat k leaves on ``m_axis_tdata`` two cycles later, and
lane k's part carries the output for the sample taken L + 1 steps earlier, or
0 as the specification's output rule says. Disabled lanes and lanes within
``L + 1`` beats of a restart send 0. While ``rst_n`` is asserted the stream
is dropped and ``m_axis_tvalid`` is 0.

Alarms
------

``alarm_overpower[k]`` and ``alarm_gain[k]`` are lane k's alarms. An event
raises the alarm in the cycle after the step that takes it, and the alarm
stays high for OP_HOLD + 1 or GAIN_HOLD + 1 cycles of clk from then, a later
event restarting the count. The count runs on while the stream stops. Each
event also sets the lane's sticky bit in STATUS, which holds until it is
cleared through STATUS_CLEAR or by a core reset.

A disabled lane's alarms are 0 from the cycle after its applied enable falls,
the cycle in which its stream output is first 0. After an enable the lane
raises no alarm and sets no sticky bit for a sample taken before the enable.
A disable leaves the sticky bits as they are, and a core reset clears both
alarms of every lane. The specification gives the events and their timing
(sections "Alarms" and "Event timing").

Revision 1 (``ID`` 0x54580104, release 1.3 and earlier) differs here alone.
Its alarms run on through a disable until their count expires, and after an
enable it takes the events of samples from before the disable (specification,
section "Revision 1").

APB
---

The slave follows APB4. An access takes wait states only when it needs the
core (histogram, block sums, means and status), or when it writes a RW
register while an earlier copy of the register file is still pending (see
`Configuration copy`_). Other register file accesses complete in their first
access cycle. ``apb_pslverr`` is raised in the last access cycle for:

- an address that is not in the map, or not aligned to 4 bytes;
- a write to a read-only register, or a read of a write-only one;
- a command or memory write with ``apb_pstrb`` other than 4'b1111;
- a core access while the core is in reset (``rst_n`` asserted, as seen
  through the synchronizer), or one that the core ends with an error;
- a histogram read that found no free cycle within 128 cycles of clk;
- a histogram write while that lane's window is open.

A failed write changes nothing. A failed read returns 0.

``presetn`` passes a synchronizer, so the APB side enters reset at the fourth
pclk edge after ``presetn`` falls and leaves it at the fourth edge after
``presetn`` rises, or one edge later if the synchronizer resolves late. The
APB outputs are registers and follow at the next edge. They hold their reset
values (``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` all 0) from the
first edge in reset, and ``apb_pready`` rises at the first edge after it. In
the cycles before the APB side is in reset the outputs are free: they keep
their last values, or go on with an access in progress. An access that the
master holds through the reset is decoded in the first cycle after it and
then served.

Register writes honour ``apb_pstrb`` byte by byte. Bits that are not listed
read as 0 and ignore writes.

64-bit items
~~~~~~~~~~~~

Histogram bins, block sums and the running mean are 64-bit items at 8-byte
aligned addresses. A read of the low word (offset 0) fetches the whole item
from the core, returns bits 31 to 0 and holds bits 63 to 32. A read of the
high word (offset 4) that follows a low-word read of the same item, with no
other core access between, returns the held bits without a core access, so
the two halves are consistent. Any other high-word read fetches the item
again and returns its bits 63 to 32.

Register accesses and accesses that fail without reaching the core (an address
outside the map or unaligned, a wrong access type, a partial strobe, or a
high-word write that follows no low-word write) are not core accesses, so the
held high word stays. A low-word read that fails holds nothing, and the next
high-word read fetches the item.

A histogram write is two accesses: a write of the low word, held on the APB
side, then a write of the high word, which writes the whole item. The
high-word write follows the low-word write of its item when no other core
access and no other low-word write come between them. Register accesses and
the failed accesses above may come between. A high-word write that does not
follow the low-word write of its item fails with PSLVERR. A high-word write
that reaches the core ends the hold, whether it succeeds or not. The low word
is held without a check, so while the lane's window is open only the high-word
write fails.

Register map
------------

With ``LANES`` = 3, lane 3's registers, block sums and bins are outside the
map and fail with PSLVERR, and its bits of ENABLE and STATUS read 0 and ignore
writes. Every other field keeps its place.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ID
     - RO
     - 0x54580204
     - [31:16] 0x5458, [15:8] revision (2), [7:0] LANES
   * - 0x0004
     - ENABLE
     - RW
     - 0
     - [3:0] lane enable
   * - 0x0008
     - STATUS
     - RO, core
     - 0
     - [3:0] overpower sticky, [7:4] gain sticky, [11:8] window open,
       [15:12] window done, [19:16] mean valid (block index 65 reached since
       the lane's enable, 0 while the lane is disabled)
   * - 0x000C
     - STATUS_CLEAR
     - WO, core
     -
     - write 1 to clear: [3:0] overpower sticky, [7:4] gain sticky,
       [15:12] window done
   * - 0x0010
     - CORE_STATE
     - RO
     - 0
     - [0] core in reset, [1] configuration copy in flight

Lane registers
~~~~~~~~~~~~~~

Lane k's registers are at 0x0100 + 0x40 * k.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x00
     - LIMIT
     - RW
     - 0x7800
     - [15:0] power limit, unsigned 6.10 log2 (30.0 is a full-scale real
       sample)
   * - 0x04
     - SCALE
     - RW
     - 0
     - [15:0] carrier scale, signed, 1/1024 octave
   * - 0x08
     - SHIFTS
     - RW
     - 0x0400
     - [3:0] attack shift, [11:8] release shift
   * - 0x0C
     - LOOKAHEAD
     - RW
     - 20
     - [6:0] look-ahead L in samples; values below 20 apply as 20 and above
       120 as 120
   * - 0x10
     - OP_THRESH
     - RW
     - 0xFFFF
     - [15:0] overpower threshold, unsigned 6.10 log2
   * - 0x14
     - GAIN_THRESH
     - RW
     - 0x8000
     - [15:0] gain alarm threshold, signed 1/1024 octave
   * - 0x18
     - OP_HOLD
     - RW
     - 0
     - [15:0] overpower hold, cycles of clk
   * - 0x1C
     - GAIN_HOLD
     - RW
     - 0
     - [15:0] gain alarm hold, cycles of clk
   * - 0x20
     - WIN_LEN
     - RW
     - 0x100
     - [31:0] window length N in samples (0 counts as 1)
   * - 0x24
     - WIN_CMD
     - WO, core
     -
     - [0] start, [1] keep the counts, [2] stop
   * - 0x28
     - WIN_STATE
     - RO, core
     - 0
     - [0] armed, [1] open, [2] done, [3] mean valid (as in STATUS)
   * - 0x2C
     - WIN_BLOCK
     - RO, core
     - 0
     - [31:0] block index at which the last window began
   * - 0x30
     - MEAN
     - RO, core, 64-bit
     - 0
     - [45:0] running sum, [54:48] fill count (0 to 64)
   * - 0x38
     - LOG_MEAN
     - RO, core
     - 0
     - [15:0] log2 of the running sum in MEAN shifted right by 14, unsigned
       6.10, from the latest hand-off; the lane applies it from its next block

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x2000 + 0x200 * k + 8 * b
     - block sum b of lane k (b = 0 to 63)
     - RO, core, 64-bit
     - [39:0] block sum; 0 for a word not written since the lane's enable or
       the last core reset
   * - 0x3000 + 0x400 * k + 8 * i
     - histogram bin i of lane k (i = 0 to 127)
     - RW, core, 64-bit
     - [47:0] count; 0 for a bin not written since its window was started or
       since the last core reset

Window commands
~~~~~~~~~~~~~~~

A WIN_CMD write with start set arms the window. The window opens with the
first eligible block that begins after the arm (see the specification), and
clears every bin then unless keep is set. Stop ends an armed or open window
without setting done. Start and stop in one write count as stop. A start
while a window is open restarts it. A start leaves the done flag set, and
STATUS_CLEAR clears it.

Configuration copy
------------------

Every write to a RW register marks the register file for copying. The APB
side starts a copy at the next pclk edge and raises a request at the edge
after, once the acknowledge of the previous copy is seen low. The core copies
the whole register file to its own registers, which the lanes read, and
acknowledges. CORE_STATE[1] is 1 from the write until the request falls after
the acknowledge, so software can wait for it.

The register file must not change while the core copies it, and every
written value must reach the lanes. A write to a RW register that arrives
while an earlier write has not yet been copied and acknowledged waits with
``apb_pready`` low until that copy has been acknowledged, and is then carried
by a copy of its own. Every written value therefore reaches the lanes in the
order written. While the core is in reset, writes do not wait, and the
register file as it stands is copied once the core has left reset. Reads
never wait for a copy.

A written value reaches the core's copy at least 2 cycles of pclk plus 2
cycles of clk, and at most 4 cycles of pclk plus 8 cycles of clk, after the
write's access phase ends. A write takes at most 4 wait states, the number
that a write right behind another write takes, and more only if ``rst_n`` is
asserted during the copy. Both bounds rest on the clock condition given in
the specification (section "Clocks, resets and modes"), under which a request
falls at the third pclk edge after it rises, even with both crossings at
their 889 ps bound.

An APB reset does not wait for a copy. It can change the register file one
pclk period after a request rises, at the edge at which the request falls,
and under the same clock condition the core has loaded its copy by then. The
lanes take the register file's reset values with the copy that follows the
reset (specification, section "Resets").

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a sample's bin update and a report read of the same bin
     - the read returns the count before or after the update, never a mix;
       the order is free
   * - the mean unit and a report read of a block sum
     - the mean unit wins; the read waits for a cycle without a hand-off and
       returns the word before or after the hand-off that meets it
   * - a report read of the running mean and a hand-off of the same lane
     - the 64-bit item is captured in one cycle, before or after the
       hand-off; the order is free
   * - a configuration write and the samples
     - the new value applies to the samples given in the specification
       (Configuration), from a step within the bounds above
   * - two register writes that meet one copy
     - the second waits until the first's copy is acknowledged, so each value
       is applied in its own copy, in the order written (a disable and an
       enable written back to back during a pause restart the lane)
   * - the low and high words of a 64-bit read
     - the high word is the one captured with the low word, if no other core
       access comes between them
   * - an APB core access and a core reset
     - the access ends with PSLVERR; register file accesses are served
   * - an APB access and an APB reset
     - the access is dropped; a waiting core access is cancelled and never
       completes a later access
   * - a histogram write and a sample of an open window
     - the write fails with PSLVERR, so no sample update meets it
   * - a window start and a lane disable
     - the disable ends the window; a start while disabled arms a window
       that waits for block 65 after the lane's enable (blocks count from 0)
