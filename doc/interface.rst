Saddleback-SSA interface
========================

This is what the block shows at its ports and registers. Record formats, clipping, order and the
register map are in the Saddleback-SSA specification (sections "Record formats", "Geometry",
"Output order" and "Registers"). Rules that decide a result where two requests meet are given
here.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 928 MHz (960 MHz after the late change)
   * - ``clk_reg``
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``fig_valid``
     - in
     - 1
     - ``clk_core``
     - Figure word valid
   * - ``fig_ready``
     - out
     - 1
     - ``clk_core``
     - Figure word taken when both are high at a rising edge
   * - ``fig_data``
     - in
     - 128
     - ``clk_core``
     - Figure word
   * - ``shot_valid``
     - out
     - 1
     - ``clk_core``
     - Shot record valid
   * - ``shot_ready``
     - in
     - 1
     - ``clk_core``
     - Shot record taken when both are high at a rising edge
   * - ``shot_data``
     - out
     - 64
     - ``clk_core``
     - Shot record or field-change marker
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - Register request
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - Byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Acknowledge, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high, 0 after a write
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

Every functional output comes straight from a flop. ``fig_valid`` may not depend on ``fig_ready``,
and ``shot_ready`` may depend on ``shot_valid``. ``fig_data`` is ignored while ``fig_valid`` is
low, and ``shot_data`` must be ignored while ``shot_valid`` is low. On both streams, valid stays
high and data unchanged from the cycle valid rises until the word is taken. Only a core reset ends
a word early.

Figure stream
-------------

The decompressor sends words at up to one per cycle. A segment is a header, its figures and an
end. Shots are accepted at up to one per cycle, and a figure that gives several pieces holds the
stream for one cycle per piece. The input stalls (``fig_ready`` low) while the sort buffer that
the next segment needs is still in use.

Each record counts in ``FORMAT_ERRORS`` at most once, however many faults it has. The conditions
are:

- a word of kind 3;
- a figure outside a segment;
- a figure of shape 5 to 7, or of zero width or height;
- a header inside an open segment, which ends the open segment in full (it counts in
  ``SEGMENTS_IN`` and, if due, in ``OVERFLOW_SEGMENTS``) before the new segment opens;
- an end outside a segment.

Coordinates are computed without wrap-around, so ``x + w`` and ``y + h`` may pass the 20-bit
range and the pieces beyond the main field are clipped. Charge uses each piece's own width and
height. A triangle that crosses a sub-field edge counts only in ``TRIANGLE_ERRORS``, even when it
also lies outside the main field. A segment with more than 2,048 shots keeps its first 2,048 in
clipping order, including the first pieces of a rectangle that the limit splits, and counts every
later shot in ``DROPPED_SHOTS``. Later pieces outside the main field and crossing triangles count
in ``CLIPPED_PIECES`` and ``TRIANGLE_ERRORS`` as before the limit.

Shot stream
-----------

For every segment the block sends, in this order, the field-change marker when one is due and
then every kept shot in the order given by the specification's "Output order" section. A segment
that has no shots after clipping is empty. It counts in ``SEGMENTS_IN`` and ``SEGMENTS_OUT``,
sends only its marker when one is due, and its main-field index becomes the previous index for
the next segment's marker.

The output starts once the segment's last merge pass and order computation have finished, and a
segment is sent completely before any word of the next one. With ``shot_ready`` always high the
shots of a segment leave at one per cycle, with short gaps where the sub-field changes. The
longest pause between segments is given in the specification's "Output pause" section.

Output hold
-----------

Revision ``ssa_960_m1`` holds the shot stream at a segment boundary while ``HOLD_OUTPUT``
(``CONTROL[0]``, address 0x01C) is 1. The revisions ``ssa`` and ``ssa_960`` have no ``CONTROL``,
and the address reads 0 there like any unmapped one. The hold and its commit point are defined in
the specification's "Output hold" section.

After the write that sets the bit has been acknowledged, no further segment commits. The
segments committed before it are sent in full, at the pace of ``shot_ready``, and ``STATUS[2]``
stays 1 until the last of their words has been accepted at the shot port. From then on
``shot_valid`` stays low until the bit is cleared, and the stream then goes on with the next
segment, its marker first if one is due. With the sequencer ready, the waiting segment's first
word follows the clearing write within the pause limit of the specification's "Output pause"
section. ``fig_ready`` may fall during a long hold, once the sort buffers are full. The bit is
cleared by ``rst_core_n`` and kept through ``rst_reg_n``.

Register port
-------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four
until it sees ``reg_ack`` high. ``reg_ack`` is high for exactly one ``clk_reg`` cycle, with
``reg_rdata`` valid in that cycle. The host may keep ``reg_req`` high in the cycle after
``reg_ack``, which starts the next access with the values then present.

Outside resets, ``reg_ack`` comes at the latest in the ``clk_reg`` cycle given below, counting as
cycle 1 the first cycle in which the host presents the request or, where that is later, the cycle
after the eighth ``clk_reg`` edge after the release of either reset (the ninth when a
synchronizer's first flop goes metastable). Before then the bridge starts no access: after a
release of ``rst_reg_n`` the register side's reset copy falls at the sixth edge and the bridge
lets three more edges pass for any old acknowledge to clear, and after a release of ``rst_core_n``
the bridge's copy of the core reset shows the core running from the seventh edge. The figures hold at the rated
clocks (``clk_reg`` at 100 MHz, ``clk_core`` at 928 or 960 MHz), because the core's part is
counted in ``clk_core`` cycles. A request that follows ``reg_ack`` with ``reg_req`` still high is
sent into ``clk_core`` at the end of cycle 3, once the bridge has seen the previous acknowledge
fall. The core acknowledges it within seven ``clk_core`` cycles, synchronizer included, which is
less than one ``clk_reg`` cycle. The acknowledge then crosses two ``clk_reg`` flops, and
``reg_ack`` is set at the next edge. An access that does not follow a ``reg_ack`` in this way
takes one cycle less.

A ``SUBFIELD`` read takes three ``clk_core`` cycles more for the table, and one more when the
interleaver reads the table in the same cycle, which is still less than two ``clk_reg`` cycles.
The interleaver delays a read at most once, because it reads one entry for each non-empty
sub-field and never in two consecutive cycles. During a last pass the read waits until the pass
has ended, at most 2,068 ``clk_core`` cycles for a segment of 2,048 shots (13 cycles to the first
record, one for each record, one for the end of the run and six in the merge writer).

.. list-table:: Latest ``reg_ack`` of an access
   :header-rows: 1

   * - Access
     - ``clk_reg`` cycle
   * - Write, or read of a register other than ``SUBFIELD``
     - 7
   * - ``SUBFIELD`` read
     - 8
   * - ``SUBFIELD`` read that meets a last pass
     - 231 at 928 MHz, 223 at 960 MHz

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Counter increment and clearing write in the same ``clk_core`` cycle
     - The clear wins and that event is not counted.
   * - Counter or ``STATUS`` read while it changes
     - The value at one ``clk_core`` cycle between the request reaching the core and the
       acknowledge.
   * - ``DOSE_WEIGHT``, ``CHARGE_LIMIT`` or ``COUNT_LIMIT`` written while a segment is in flight
     - The write applies to a segment whose last pass starts after the write has been performed in
       the core, and otherwise to the next one. A segment never uses a mix of old and new values,
       so its table equals the one computed with either the old or the new setting.
   * - ``HOLD_OUTPUT`` set in the ``clk_core`` cycle in which a segment commits
     - The segment is either sent in full or held in full. No segment commits after the write's
       ``reg_ack``.
   * - ``SUBFIELD`` read while a last pass is running
     - The read waits until the pass has ended and returns the new segment's entry.
   * - ``SUBFIELD`` read while the interleaver reads the table
     - The interleaver goes first, and the read completes after a few cycles.
   * - ``SUBFIELD`` of a sub-field that was empty in the last segment
     - Reads 0, although the table itself keeps the older entry.
   * - ``SUBFIELD`` after an empty segment's last pass
     - Every entry reads 0.
   * - Two accesses from the host
     - Performed in order, one at a time.

Resets
------

Each reset may be asserted at any time, alone or together with the other, and must stay low for
at least its minimum length, counted from assertion: 60 ns for ``rst_core_n`` and 40 ns for
``rst_reg_n``.

.. list-table::
   :header-rows: 1

   * - Event
     - What the ports show
   * - ``rst_core_n`` asserted
     - ``fig_ready`` and ``shot_valid`` are low from the fifth ``clk_core`` edge after the
       assertion (the sixth when the synchronizer's first flop goes metastable) until the reset
       has ended. A figure or shot handshake at the first four edges is lost with the rest of the
       state, which the reset copies clear from the fifth edge on. A shot word taken then is a
       correct word of the stream, and the rest of its segment is lost. Every segment in flight
       is lost.
   * - ``rst_core_n`` released
     - ``fig_ready`` can rise at the eighth ``clk_core`` edge after the release, and a handshake
       can complete from the ninth. Registers hold their reset values. The
       first segment afterwards gets a marker.
   * - ``rst_core_n`` during a register access
     - Either ``reg_ack`` comes before the bridge sees the core reset, and the access was
       performed before the reset, or no ``reg_ack`` comes until the core has left reset and the
       access, if the host still holds it, is then performed exactly once. No ``reg_ack`` is given
       while the bridge sees the core in reset.
   * - ``rst_reg_n`` asserted
     - ``reg_ack`` is low from the fifth ``clk_reg`` edge after the assertion until the reset has
       ended. An acknowledge at the first four edges belongs to an access that was performed. An
       access in flight after that may or may not have been performed in the core and is never
       acknowledged. Core registers keep their values.
   * - ``rst_reg_n`` released
     - A request present in the first cycle after the release is accepted and performed once the
       core's acknowledge of any earlier access has fallen.

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift (``scan_en = 1``, ``test_mode = 1``) the ports carry no transfers and the SRAMs are
disabled.
