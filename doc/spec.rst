Saddleback-SSA specification
============================

Saddleback-SSA is the shot sorter and sub-field assigner of a vector-scan mask writer's data-path
chip. It takes the figure stream of one segment from the pattern decompressor, cuts every figure
into shots that each lie in one sub-field, sorts the shots by sub-field and sends them to the
deflection sequencer in an order in which consecutive sub-fields do not touch wherever the segment
allows it. The block is one hardened level, ``ssa``, in ASAP7, with 13 SRAM macros.

The signals at the ports, the handshakes and the outcome of requests that meet on one register or
resource are given in the interface description (Saddleback-SSA interface, all sections). This
document gives the data formats, the function and the implementation plan.

Data flow
---------

A segment passes four steps. The clipper and the sorting network fill one sort buffer with sorted
runs of eight shots. Merge passes then copy the segment between the two sort buffers, each pass
merging ``MERGE_WAYS`` runs into one. The last pass writes the output queue and the sub-field
table. The interleaver empties the queue while the next segment is being sorted.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input buffer
     - ``fig_in``
     - Two-entry skid buffer at the west edge. ``fig_ready`` is a flop output.
   * - Clipper
     - ``clipper``
     - Decodes figure words, cuts rectangles at sub-field edges, checks triangles, drops pieces
       outside the main field. One shot per cycle, three pipeline stages.
   * - Sorting network
     - ``sort8``
     - Sorts groups of eight shots with Batcher's odd-even merge network (19 compare-exchange
       cells in six layers, a register after every second layer) and writes a group as four
       128-bit words, one per bank, in one cycle.
   * - Sort buffers X and Y
     - ``sort_buffer``
     - Four ``fakeram_256x128`` banks each. One buffer holds 1,024 words, or 2,048 shots.
   * - Merge tree
     - ``merge_tree``, ``merge_leaf``, ``merge_node``, ``bank_arbiter``
     - ``MERGE_WAYS`` leaves and ``MERGE_WAYS - 1`` nodes. One record per cycle leaves the root.
   * - Merge writer
     - ``merge_writer``
     - Packs two records per word into the destination. In the last pass it also sums shot count
       and charge per sub-field and writes the table and the directory.
   * - Output queue
     - ``output_queue``
     - Four ``fakeram_256x128`` banks, interleaved like the sort buffers.
   * - Sub-field table
     - ``subfield_table``
     - One ``fakeram7_256x32`` addressed by the sub-field key.
   * - Interleaver
     - ``interleaver``
     - Holds the sub-field directory, chooses the visiting order, reads table and queue, and sends
       shots and field-change markers through a two-entry skid buffer at the east edge.
   * - Sequencer
     - ``segment_control``
     - Assigns buffer roles, runs the passes and hands queue and table to the interleaver.
   * - Register port
     - ``reg_bridge``, ``reg_file``
     - Request/acknowledge port on ``clk_reg``, four-phase handshake into ``clk_core``, registers.
   * - Resets
     - ``reset_ctrl``
     - Reset synchronizer, port-open flop and registered reset copies of one domain.
   * - Wrappers
     - ``sram_256x128``, ``sram_256x32``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     - The only places where a macro, a clock gate or a synchronizer is instantiated.

Record formats
--------------

Figure words arrive on ``fig_data`` (128 bits). Bits [127:126] give the kind.

.. list-table:: Figure word, kind 0
   :header-rows: 1

   * - Bits
     - Field
   * - [127:126]
     - 0
   * - [125:123]
     - Shape: 0 rectangle, 1 to 4 right triangle with the right angle at the lower left, lower
       right, upper right and upper left corner. 5 to 7 are invalid.
   * - [122:118]
     - Dose class, 0 to 31
   * - [117:98]
     - x, two's complement, address units from the main-field origin
   * - [97:78]
     - y, two's complement
   * - [77:66]
     - Width w
   * - [65:54]
     - Height h
   * - [53:0]
     - Ignored

A segment header (kind 1) carries the main-field x index in bits [23:12] and the y index in bits
[11:0]. A segment end (kind 2) carries nothing. Kind 3 is invalid. Bits not listed are ignored.

Shots are 64-bit records. They are stored in the buffers and sent on ``shot_data``.

.. list-table:: Shot record
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - ``sy``, sub-field row, 0 to 15
   * - [59:56]
     - ``sx``, sub-field column, 0 to 15
   * - [55:53]
     - Shape, 0 to 4 as in the figure word
   * - [52:48]
     - Dose class
   * - [47:36]
     - x offset inside the sub-field, 0 to 4095
   * - [35:24]
     - y offset inside the sub-field
   * - [23:12]
     - Width
   * - [11:0]
     - Height

The sort key is bits [63:56], so key ``k = 16 * sy + sx`` orders sub-fields row by row. A
field-change marker has shape 7, the main-field x index in bits [47:36], the y index in bits
[35:24] and every other bit 0.

Geometry
--------

A sub-field is 4,096 address units wide and high, and a main field is 16 x 16 sub-fields, or
65,536 units. A point ``p`` in [0, 65535] lies in sub-field ``p >> 12`` at offset ``p & 4095``.
Figures are at most 4,095 units in each direction, so a rectangle covers at most 2 x 2 sub-fields.
Edge figures extend past the main field, because pattern preparation gives each main field its own
copy of them, so coordinates are signed.

Clipping
~~~~~~~~

A rectangle covers [x, x + w) x [y, y + h). It is cut at every multiple of 4,096 on each axis into
at most four pieces, produced in the order (low y, low x), (low y, high x), (high y, low x),
(high y, high x). A piece that is not inside [0, 65536) on both axes is dropped and counted in
``CLIPPED_PIECES``. Every other piece becomes one shot with the piece's key, offsets and size and
the figure's shape and dose class.

A triangle must lie in one sub-field. Its box is tested with arithmetic shifts of the signed
coordinates: ``x >> 12 == (x + w - 1) >> 12`` and the same for y. A triangle that passes is one
shot, or is dropped and counted in ``CLIPPED_PIECES`` when its sub-field is outside the main
field. A triangle that spans two sub-fields on either axis is dropped and counted in
``TRIANGLE_ERRORS``.

Segments
~~~~~~~~

A segment is the figures between a header and an end. It holds at most 2,048 shots. Shots after
the 2,048th are dropped and counted one by one in ``DROPPED_SHOTS``, and the segment is counted
once in ``OVERFLOW_SEGMENTS`` when its end arrives. The first 2,048 shots are sorted and sent as
usual.

Format errors are counted in ``FORMAT_ERRORS`` and change nothing else:

- a figure outside a segment, or a figure of kind 3, of shape 5 to 7 or of zero width or height
  (the figure is dropped);
- a header inside an open segment (the open segment is ended as if an end had arrived, then the new
  one opens);
- an end outside a segment (ignored).

Sorting
-------

The sort is stable. Shots of one sub-field leave in the order in which the clipper produced them.
``sort8`` compares the key together with the shot's index in its group of eight, and a merge node
takes its left child on equal keys.

Buffer layout
~~~~~~~~~~~~~

Record ``i`` of a segment lies in word ``i >> 1``, in bits [63:0] for even ``i`` and [127:64] for
odd ``i``. Word ``w`` lies in bank ``w mod 4`` at row ``w div 4``. Group ``g`` of eight shots is
therefore row ``g`` of all four banks, which ``sort8`` writes in one cycle. A group that the
segment's end leaves short is sorted with the missing records last, and only its real records are
read later.

Passes and buffer roles
~~~~~~~~~~~~~~~~~~~~~~~

Runs start at eight records. Each pass merges groups of ``W = MERGE_WAYS`` consecutive runs of
length ``L`` into runs of ``W * L``. The number of passes is fixed by ``W`` and does not depend on
the segment's length, and the last pass writes the output queue.

.. list-table:: Passes
   :header-rows: 1

   * - ``MERGE_WAYS``
     - Run lengths
     - Passes
     - Cycles per shot, segments of 2,048 shots
   * - 4
     - 8, 32, 128, 512
     - 4
     - 4.08
   * - 8
     - 8, 64, 512
     - 3
     - 3.05
   * - 16
     - 8, 128
     - 2
     - 2.09

The figures are for segments sent back to back with ``shot_ready`` high, measured in run RT1
(scripts/segment_rate.sh), the 4-way and 16-way ones with ``MERGE_WAYS`` set to 4 and 16. With
eight ways a segment of ``n`` shots takes the longer of about ``3n + n/64 + 70`` ``clk_core``
cycles for its three passes and ``2n + 24 + t + g`` cycles for its last pass, order computation
and output. The order computation takes ``t = 137`` cycles once each parity class (section
"Output order") has seven or more non-empty sub-fields, and ``g`` adds two cycles for each
sub-field with one shot and one for each with two, because the output spends at least three
cycles on a sub-field. With shots spread at random over the 256 sub-fields this gives at most
eight cycles per shot from 39 shots per segment and at most five from 105.

A segment is filled into buffer F. Its passes go F to G, G to F and so on, and the last pass reads
whichever buffer the pass count leaves. The next segment is filled into the buffer that the last
pass does not read, and only once no pass of the earlier segment reads or writes it. With an odd
pass count the roles swap every segment, and with an even count they stay.

The last pass of a segment waits until the interleaver has read every record of the previous
segment from the queue, because queue and table are single-buffered.

Merge tree
~~~~~~~~~~

A node compares its children's head keys, moves the winner into its own two-entry buffer and pops
that child, all in one cycle. The loop cannot hold a register, so each node's head comes straight
from a flop and each node's ready depends only on its own occupancy.

Runs are delimited in band. A leaf knows its run's length from the pass and presents an
end-of-run flag after its last record. The flag is a ninth compare bit above the key, because the
key uses all 256 values, and it is never written to a buffer. A child that shows end-of-run waits
for its sibling. When both show it, the node pops both and passes one end-of-run up. The root's
end-of-run closes the group, and the next group follows without draining the tree.

Leaf ``j`` streams run ``g * W + j`` of group ``g``, of length ``min(L, max(0, n - (g * W + j) * L))``
for a segment of ``n`` records. A pass has ``ceil(n / (L * W))`` groups, and none for an empty
segment. A leaf reads each of the ``ceil(m / 2)`` words of a run of ``m`` records once and never
a word past the run's last record, also when its run in the last group is short or empty.

A leaf holds two words (four records) and requests the next word of its run as soon as a slot is
free. The request flop drives the bank's round-robin arbiter, whose grant and address go straight
to the SRAM pins. The SRAM reads at the next edge, and its data is written into the leaf at the
edge after, so the word is usable in the third cycle after the request. A leaf that wins every
comparison never runs dry when there is no bank contention.

Sub-field table and charge
--------------------------

In the last pass the shots of one sub-field arrive together. The merge writer counts them and sums
their charge, and when the key changes it writes the sub-field's table entry and its directory
entry (the record index of its first shot in the queue).

.. list-table:: Table entry
   :header-rows: 1

   * - Bits
     - Field
   * - [31:20]
     - Shot count
   * - [19:0]
     - Accumulated charge, saturating at 1,048,575

A shot's charge is ``(w * h * weight) >> 12`` for a rectangle and ``(w * h * weight) >> 13`` for
a triangle, where ``weight`` is the ``DOSE_WEIGHT`` register of its dose class. The product fits
32 bits and the result fits 20 bits. A sub-field whose exact sum exceeds 1,048,575 is counted
once in ``SATURATED_SUBFIELDS``. When a sub-field closes, a stored charge (saturated at
1,048,575) above ``CHARGE_LIMIT`` is counted in ``CHARGE_OVER`` and a count above
``COUNT_LIMIT`` in ``COUNT_OVER``, so the reset value of ``CHARGE_LIMIT`` never counts.

The weights and both limits are copied into a working set when a last pass starts, so one segment
never uses a mix of old and new values.

Output order
------------

Sub-fields fall into the four parity classes of ``(sx, sy)``: C0 (even, even), C1 (odd, even),
C2 (odd, odd) and C3 (even, odd). C0 and C2 have one checkerboard colour and C1 and C3 the other.
Two sub-fields touch when they differ by at most one in both ``sx`` and ``sy``, so sub-fields of
one class never touch.

A segment leaves in class passes, one for each non-empty class, and each pass visits every
non-empty sub-field of its class once. A class order is permitted when the colour alternates from
one pass to the next. Where the non-empty classes allow no such order (C0 and C2 only, or C1 and
C3 only), every order of them is permitted. A touching pair can only occur where one pass ends and
the next begins. Of all orders made of passes in a permitted class order, the block sends one with
the fewest touching consecutive pairs. Ties are broken in two steps:

#. The first class order, comparing the sequences of class numbers (C0, C1, C2, C3 when all four
   classes are non-empty and that order has the fewest touches).
#. Within that class order, the lowest sequence of sub-field keys, compared element by element.

Each pass therefore starts at a sub-field ``f``, visits the rest of its class in ascending key
order and ends at a sub-field ``l``. Going from the first pass to the last, ``f`` is the lowest
and then ``l`` the highest sub-field that still allows the fewest touches. Within a sub-field,
shots leave in queue order. Shots only in (0,0), (4,0) and (5,0) leave as (4,0), (0,0), (5,0),
and shots in (0,0), (5,2), (1,3) and (2,3) leave in the class order C2, C1, C0, C3.

The order is chosen once the last pass has written the whole queue. A scan of the directory
gives, for each class, its number of non-empty sub-fields and its six lowest and six highest
ones. These decide the order, because a sub-field touches at most four sub-fields of another
class. The interleaver then finds the least number of touches of each permitted class order,
walking back from the last pass, and picks ``f`` and ``l`` of each pass of the chosen class order
going forward. The computation takes at most 260 cycles, 66 of them for the scan.

Field-change markers
~~~~~~~~~~~~~~~~~~~~

A marker precedes the first shot of a segment when the segment's main-field index differs from
that of the previous segment, and before the first segment after a core reset. An empty segment
sends only its marker, if one is due, and nothing else.

Output pause
~~~~~~~~~~~~

The output of a segment can start only after its last pass and the order computation. With the
sequencer always ready and the next segment's earlier passes complete, the pause between the last
shot of one segment and the first shot (or marker) of the next is at most 3,000 ``clk_core``
cycles: up to 2,048 cycles of records in the last pass, the tree's latency and group ends, about
260 cycles of order computation and the first table and queue reads. The integration notes give
the sequencer buffering that covers it.

Output hold
~~~~~~~~~~~

Revision ``ssa_960_m1`` can hold the shot output between segments, so that the column can
calibrate its beam. The hold acts at the commit of a segment, the cycle in which the interleaver
takes the segment from the sequencer. A segment commits once its last pass has written the queue
and the table, and its order computation follows, so a segment commits well before its first word
leaves and a hold that arrives after commit waits for the whole segment.

While ``HOLD_OUTPUT`` (``CONTROL[0]``) is 1, a segment that has not committed waits at the commit
point with its field-change marker, and a committed segment is sent in full. A write of the bit
acts from the first ``clk_core`` edge after it reaches the register file, so a segment that
commits in that cycle may be sent or held, and no segment commits after the write's ``reg_ack``.
When the bit is cleared, output resumes with the waiting segment, and the stream is the one that
the block sends without a hold, with no word lost, repeated or reordered.

The input side goes on during a hold as far as the sort buffers allow. One segment waits at the
commit point in the output queue, the next in the merge engine before its last pass and a third
in the other sort buffer, and ``fig_ready`` then stays low until the bit is cleared. With the
sequencer ready, the waiting segment's first word follows the clearing write within the pause
limit of the previous section. A core reset clears the bit along
with every segment in flight, and a register-port reset leaves it.

In the RTL the sequencer keeps ``out_start`` high while the bit is 1, and the interleaver takes a
segment only when ``out_start`` is high and the bit is 0. ``CONTROL`` is an ungated flip-flop
with a load-enable multiplexer, an exception to the rule that every register with a load enable
is clocked through a ``clock_gate``, because the revision is made in metal alone. A metal change
has no clock gate to use, spare flip-flops sit on the ungated ``clk_core``, and the clock tree is
frozen. The flip-flop takes its synchronous reset from ``core_reset[7]`` of ``u_core_reset``, the
copy that resets the register file. Synthesis merges the eight copies into one flop
(``u_core_reset.tail``), and the layout takes the reset from that flop too.

Registers
---------

Registers live in ``clk_core`` and are reached through the register port (see the interface
description for its protocol). Addresses are byte addresses, and bits [1:0] are ignored. Reads of
unmapped addresses return 0. Writes to read-only or unmapped addresses are ignored and
acknowledged.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x55A00100
     - Constant
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - * [0] segment open, set when the clipper takes a header and cleared when it takes an end.
         The input buffer holds at most two words ahead of the clipper.
       * [1] a segment is in the sort buffers, from its fill until its last pass has finished
       * [2] output busy
       * [7:4] log2 of ``MERGE_WAYS``
   * - 0x008
     - ``CHARGE_LIMIT``
     - RW
     - 0xFFFFF
     - [19:0]
   * - 0x00C
     - ``COUNT_LIMIT``
     - RW
     - 0x800
     - [11:0]
   * - 0x010
     - ``SEGMENTS_IN``
     - RO
     - 0
     - Segments whose end reached the sorting network, 32 bits, wrapping
   * - 0x014
     - ``SEGMENTS_OUT``
     - RO
     - 0
     - Segments completely sent, 32 bits, wrapping
   * - 0x018
     - ``SHOTS_OUT``
     - RO
     - 0
     - Shot records sent, markers excluded, 32 bits, wrapping
   * - 0x01C
     - ``CONTROL``
     - RW
     - 0
     - [0] ``HOLD_OUTPUT`` (revision ``ssa_960_m1`` only)
   * - 0x020
     - ``OVERFLOW_SEGMENTS``
     - RC
     - 0
     - [15:0], saturating
   * - 0x024
     - ``DROPPED_SHOTS``
     - RC
     - 0
     - [15:0], saturating
   * - 0x028
     - ``TRIANGLE_ERRORS``
     - RC
     - 0
     - [15:0], saturating
   * - 0x02C
     - ``CLIPPED_PIECES``
     - RC
     - 0
     - [15:0], saturating
   * - 0x030
     - ``FORMAT_ERRORS``
     - RC
     - 0
     - [15:0], saturating
   * - 0x034
     - ``SATURATED_SUBFIELDS``
     - RC
     - 0
     - [15:0], saturating
   * - 0x038
     - ``CHARGE_OVER``
     - RC
     - 0
     - [15:0], saturating
   * - 0x03C
     - ``COUNT_OVER``
     - RC
     - 0
     - [15:0], saturating
   * - 0x100 + 4c
     - ``DOSE_WEIGHT[c]``, c = 0 to 31
     - RW
     - 0x10
     - [7:0]
   * - 0x400 + 4k
     - ``SUBFIELD[k]``, k = 0 to 255
     - RO
     - 0
     - Table entry of sub-field ``k`` from the last segment whose last pass has finished, or 0 if
       the sub-field was empty in it

RC counters are cleared by a write of any value. Unused bits read as 0.

``STATUS[2]`` reads 1 from the cycle after a segment commits (section "Output hold") until the
edge at which the segment's last word (its marker, for an empty segment) is accepted at the shot
port, and 0 otherwise. An empty segment without a marker sends nothing and does not show. This holds in every
revision. ``CONTROL`` exists in revision ``ssa_960_m1`` only, and in ``ssa`` and ``ssa_960`` its
address is unmapped.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk_core``
     - 928 MHz (1.0776 ns), 960 MHz (1.0417 ns) after the late change
     - Datapath, registers, macros and the core side of the register handshake
   * - ``clk_reg``
     - 100 MHz (10 ns), asynchronous to ``clk_core``
     - Register port

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_reg_n``. A ``reset_ctrl`` in
each domain passes the reset through a ``reset_sync`` (asynchronous assertion, synchronous
release), then two more flops, then a root flop and registered copies that drive the synchronous
resets of every other flop, because ASAP7's scan flops have no asynchronous reset. A port-open
flop, taken from the same chain, closes the domain's ports (``fig_ready`` and ``shot_valid``, or
``reg_ack``) at least one edge before the first reset copy acts and opens them at least one edge
after the last copy releases. The ports therefore change only on clock edges, and no port accepts
a transfer while the logic behind it is in reset. A handshake that completes between the
assertion and the port closing is discarded with the rest of the state.

``rst_core_n`` also enters ``clk_reg`` through a ``reset_ctrl`` of its own, whose port-open output
tells the bridge that the core is running. While it shows the core in reset the bridge drops its
request to the core, ignores the core's acknowledge and gives no ``reg_ack``.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length from assertion
     - Clears
   * - ``rst_core_n``
     - 60 ns
     - Every ``clk_core`` register: segments in flight, counters, limits and weights (to their
       reset values), the marker history
   * - ``rst_reg_n``
     - 40 ns
     - The ``clk_reg`` side of the bridge only

The core reset's length covers the bridge seeing it through three ``clk_reg`` flops and dropping
its request before the core leaves reset, so a request is never performed twice. The register
reset's length covers the four ``clk_reg`` flops of its own chain.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz from their ports,
``scan_en`` and ``test_mode`` are 1, every clock gate is open through its test enable, the reset
synchronizers are bypassed and the SRAMs are disabled. The chip enable of every SRAM is gated by
``scan_en`` alone, so no SRAM reads or writes in a cycle with ``scan_en`` at 1, whatever the chains
hold. Scan is full, with 16 chains. The ``clk_reg`` flops have their own chain, no chain ends on a
synchronizer's first stage, and no chain mixes clocks without a lockup latch.

Clock trees
-----------

Each clock has one tree from its port on the south edge. Most flops of ``clk_core`` sit behind
one of 417 clock gates, so the tree is built in two tiers. The lower tier is the gates
themselves. Placement follows the data, so the flops behind one gate can lie far apart (the 11
flops of a directory entry of the interleaver are spread by its read multiplexer over up to
90 um). Each gate is therefore cloned once for every group of its flops that spans at most
20 um and holds at most 16 flops, the clone is placed at the centre of its group, and it drives
the group without a buffer. Each gate is sized to its load, counted as 0.6 fF a flop and 0.2 fF
a micron of net span. Clones have the gate's inputs, so the function is unchanged.

The upper tier is one buffered tree for each root, which reaches the gates' clock pins and the
ungated flops. Its sinks are clustered at most 30 um apart, the root buffer is BUFx16f, the
trunk BUFx12f and the leaves BUFx6f to BUFx12f. No buffer is put below a gate.

The SRAMs are kept off the tree while it is built, because the tree builder would give them a
macro tree of their own and delay every register to match it. Each SRAM is then clocked
through a chain of buffers at most 40 um apart. The chain starts at the input net of the latest
ungated tree buffer from which it still arrives ahead of the flops' mean at SS, and buffers
beside the pin make up the rest.

.. list-table:: Tree targets, over every flop, latch and SRAM clock pin of a clock
   :header-rows: 1

   * - Item
     - Target
     - Reason
   * - Skew
     - at most 108 ps at each corner
     - a tenth of the period, so that hold repair and on-chip variation on the unshared part
       of the tree stay small
   * - Insertion delay
     - at most 540 ps at each corner
     - half the period, for the top level's balancing (see the integration notes)
   * - Clock-pin slew
     - at most 60 ps at TT
     - the kit's sign-off limit

Floorplan
---------

The starting utilization is 52%, macros included, in a core about 1.6 times as tall as it is wide.
The outline is set from the first synthesis and is fixed at RTL freeze. The macros stand in two
rows of three pairs. The north row holds, west to east, (X0, Y0), (X1, Y1) and (Q0, Q1) against
the north edge, and the south row (X2, Y2), (X3, Y3) and (Q2, Q3) against the south edge, where X,
Y and Q are sort buffer X, sort buffer Y and the output queue and the digit is the bank. The two
macros of a pair face a shared pin channel of about 18 um, which holds the bank pin multiplexers
and hold buffers. North-row macros are R0 or MY and south-row macros MX or R180, so that their
read-data pins sit near the logic band. The sub-field table stands in the logic band near the
east edge.

The logic band between the rows holds, west to east, the input buffer and clipper, ``sort8``, the
merge tree between the bank channels, the merge writer, the interleaver and the output buffer.
The register port logic sits at the south of the band. Figure ports are on the west edge, shot
ports on the east edge, and the register port, clocks, resets and scan ports on the south edge.

Signals use M1 to M7. A third of the M7 tracks is reserved for the top level's DRAM bus, which
runs north to south over the block, as six vertical bands of equal width over the macro bodies,
clear of the pin channels. No block shape lies in a band. The power grid uses M1 and M2 rails, M5
and M6 straps, M7 landings between the bands, and M8 horizontal and M9 vertical straps, and the
block's supply pins are its M9 straps. Static IR drop is at most 2% per rail, taking 3 mW for
each ``fakeram_256x128`` and 1 mW for the table.

Spare cells
~~~~~~~~~~~

From release 1.2 the base layout holds spare cells, so that a functional change after the base
layers are made needs new metal only. They stand in groups on a regular grid over the
standard-cell area. The grid pitch is 25 um, so every point of that area has a group within 25 um
(Manhattan), because the farthest point from a square grid lies half a pitch away on each axis.

.. list-table:: Spare groups
   :header-rows: 1

   * - Area
     - Size
     - Grid points
     - Farthest point
   * - Logic band
     - 172.368 x 108.480 um
     - 7 columns x 5 rows, centred on the band (x = 13.344 + 25i um, y = 90.412 + 25j um)
     - 12.5 + 12.5 = 25 um
   * - Each of the six pin channels
     - 18 um wide, 84 um tall
     - 3 on the channel's centre line, at 1/6, 1/2 and 5/6 of its height (28 um apart)
     - 9 + 14 = 23 um

A grid point is dropped where its group would touch a macro, a macro halo or a placement
blockage. None is dropped in this floorplan: the band columns nearest the sub-field table stand
at 138.344 and 163.344 um, outside the table and its halo (148.888 to 159.408 um), and the blocked
gaps between the backs of the pairs lie in the macro rows, where only the channels have points.
This gives 35 groups in the band and 18 in the channels.

Each group holds the same mix, taken from the cell usage of the synthesized netlist: ``INVx1``
and ``INVx2``, ``BUFx2`` and ``BUFx4`` (the stronger one for a long wire), ``NAND2x1``,
``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AO22x1`` for multiplexing,
``XOR2x2``, two ``SDFHx1`` scan flip-flops, and one ``TIELOx1`` and one ``TIEHIx1``. Logic cells
use the regular threshold flavor and the flip-flops the flavor of the design's own scan flops.
The two groups nearest the register port pins (in the pin channel of Q2 and Q3, where the register
bridge is placed) also hold two ``SDFHx1`` on ``clk_reg``. That makes 53 x 16 + 4 = 852 cells
of 105.8 um2, about 1.4% of the placed cells.

.. list-table:: Utilization in the fixed outline (core 172.368 x 276.480 um, 47,656 um2)
   :header-rows: 1

   * - Content
     - Utilization
   * - Design's own cells and macros, from the synthesized netlist (24,980.5 um2)
     - 52.4%
   * - The same with the spare cells
     - 52.6%

Spare cells are named ``spare_<group>_<cell>`` (for example ``spare_g12_nand2``). The inputs of
``NAND2x1`` and ``AND2x2`` are tied to the group's tie-high cell and every other logic input and
each flip-flop's D to its tie-low cell, and no spare output is connected. Spare flip-flops take
``clk_core`` at the root, ungated, so that a metal change can use them for any core state. The
tree stage takes them off the root while the tree is built. A group within 20 um of an ungated
flop then joins that flop's leaf net, and the flops of a group farther away take a ``BUFx6f``
beside them, fed by the nearest leaf of the gate tree, whose delay stands in for that of a clock
gate. So each spare flip-flop is a sink of its nearest leaf. Left on the root while the tree was
built (build B12), the 106 spare flip-flops widened the ungated register tree over the whole core,
its earliest flop came 29 ps earlier than in release 1.1, and ``clk_core`` skew reached 115.2 ps
at SS against the target of 108 ps. Hung on register leaves alone, groups in the pin channels lay
up to 148 um from the nearest one, with a clock-pin slew of 216 ps at SS after the first tree
stage of build B13. The two ``clk_reg`` spare flip-flops stay on their own tree. All spare
flip-flops are stitched into the chains of their clock like every other flop, so they are tested,
and a change only moves D. The ASAP7 scan flops have no asynchronous reset, so a spare flip-flop
that must reset takes a registered reset copy of its own clock domain through a spare gate. The
groups are placed after the macros and the power grid and before global placement and are fixed,
so that placement works round them. Spare gates and tie cells are also marked don't-touch, so that
no repair step resizes or removes them. The spare flip-flops are not, because the chain stitch,
the clock tree and hold repair on shift steps connect their pins, and the flow never chooses a
scan flop as a new size. The timing ECO of the 960 MHz revision leaves them alone too.

A metal-only change cuts an existing net only where the worst setup slack at SS through the
moved loads, on the extracted 960 MHz database, stays at least 30 ps once the spare gates and
their wires are added. Before routing, the change script times each new wire as 1.5 times its
Manhattan span with the platform's mean signal-layer resistance and capacitance. The margin
covers two errors, both measured on the first trial of the output hold (run MC1, on the 960 MHz
database of build B12):

.. list-table:: Setup margin of a metal-only change
   :header-rows: 1

   * - Error
     - Seen in MC1
     - Allowed
   * - Estimated against extracted slack through a change
     - 17.6 ps worse extracted (``CONTROL`` D: 277.8 ps estimated, 260.2 ps extracted)
     - 20 ps
   * - The flow's timing of the extracted layout against sign-off's
     - 4.2 ps (worst setup +12.0 ps in the flow, +7.8 ps in sign-off)
     - 10 ps
   * - Margin
     -
     - 30 ps

New paths must keep 5 ps of hold at FF on the estimate. The estimate was pessimistic for hold
in MC1 (28.0 ps estimated and 62.3 ps extracted at ``CONTROL`` D), and the flow and sign-off
gave the same worst hold slack (+7.1 ps at FF).

Timing budgets
--------------

.. list-table:: Budgets
   :header-rows: 1

   * - Item
     - Value
   * - Period
     - 1,077.6 ps, and 1,041.7 ps after the late change
   * - Uncertainty
     - Setup 30 ps, hold 8 ps
   * - Derates
     - 5% early and late on cells and nets, 10% on the SRAMs, whose view is typical only
   * - Figure input
     - Inputs 40% of the period, ``fig_ready`` 50%
   * - Shot output
     - ``shot_ready`` 50%, outputs 50%
   * - Register port
     - 4.5 ns in and out on ``clk_reg``
   * - Scan ports in ``shift``
     - Inputs 40%, outputs 50% of 10 ns
   * - Corners
     - Setup at SS (0.63 V, 100 C), hold at SS and FF
   * - Threshold voltages
     - SLVT at most 25% of cells, 15% or less in the base revision

Port budgets count from the mean clock arrival at the registers. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.

The refill path is the tightest loop that the plan fixes. From the leaf's request flop the arbiter
and the address reach the SRAM pins within one cycle, and from the clock edge the SRAM's read
data (about 240 ps with the 10% derate) crosses up to 150 um of wire and the bank multiplexer to
the leaf flops within the next.

The base revision is closed at 1,077.6 ps with 36 ps of extra setup margin in its repair steps.
The RTL is judged before freeze by placed timing at 1,041.7 ps, which must be within 52 ps (5% of
the period), because the RTL cannot change for the late change. The late change then reaches
1,041.7 ps by resizing, threshold-voltage swaps and buffering on at most 4% of the instances.

Revisions
---------

.. list-table:: Revisions
   :header-rows: 1

   * - Revision
     - ``clk_core``
     - Made from
     - Differences
   * - ``ssa``
     - 928 MHz (1,077.6 ps)
     - The RTL, by the full flow
     - Base revision
   * - ``ssa_960``
     - 960 MHz (1,041.7 ps)
     - The routed ``ssa`` database, by timing ECO rounds
     - Cells resized, swapped to another threshold or buffered. RTL and function are those of
       ``ssa``.
   * - ``ssa_960_m1``
     - 960 MHz (1,041.7 ps)
     - The routed ``ssa_960`` database, by a metal-only change with spare cells
     - ``CONTROL`` and the output hold (section "Output hold"). The RTL is that of ``ssa`` with
       the change applied, and every cell of ``ssa_960`` keeps its place and master.
