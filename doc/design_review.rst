Design review
=============

The plan was reviewed against the requirements and its own text before design work.
Each finding below came with a failing case, and the plan was corrected. The rows marked S come
from a second review of the plan. The S rows changed the architecture (output start and port
closing at reset), and the table covers those changes too. Rows R12 to R16 are the findings on
the plan of release 1.2 (spare cells and the output hold of revision ``ssa_960_m1``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both children of a node show end-of-run and only the left one is popped, so the next group
       merges with a stale end-of-run and the pass hangs. Stored markers would also overflow a
       full buffer.
     - serious
     - End-of-run is a ninth compare bit made by the leaf from the run length and never stored.
       Both children at end-of-run are popped together and one end-of-run goes up.
     - Merge tree unit test (groups ending together with equal keys, group length assertion),
       testbench case ``r1_equal_keys``
   * - R2
     - A leaf that wins every comparison empties its two words before a four-stage refill lands,
       giving 0.8 records per cycle.
     - serious
     - Request as soon as a slot is free. Request flop, arbiter and address straight to the SRAM
       pins, data written into the leaf at the next edge, usable in the third cycle.
     - Merge tree unit test (one leaf wins a whole pass, one record per cycle asserted),
       testbench case ``r2_sorted``
   * - R3
     - The next segment's last pass waits for the interleaver to read the whole queue, so output
       stops for a whole pass every segment. A slow sequencer then sees 6.0 cycles per shot.
     - serious
     - The rate is stated with the sequencer always ready. The longest output pause is given in
       the specification and the sequencer buffering that covers it in the integration notes. The
       early start of the first class pass was later dropped (row S2).
     - Testbench runs ``workload`` (cycles per shot) and ``slow`` (longest pause against the
       specification)
   * - R4
     - With four or sixteen ways the pass count is even, and swapping roles every segment fills
       the buffer that the last pass is still reading.
     - moderate
     - The next segment is filled into the buffer that the last pass does not read. Roles swap
       only when the pass count is odd.
     - ``segment_control`` unit test at 4, 8 and 16 ways over consecutive segments
   * - R5
     - Triangle charge used width times height and counted triangles twice.
     - moderate
     - The product is halved for the four triangle shapes.
     - ``merge_writer`` unit test, testbench case ``edges`` (table contents against the model)
   * - R6
     - A core reset just after a register write lets the acknowledge reach ``clk_reg`` in some
       cases and repeats the write in others.
     - serious
     - ``rst_core_n`` enters ``clk_reg`` through its own reset chain. While it shows the core in
       reset the bridge drops its request and ignores the acknowledge. A held request is performed
       once afterwards. The interface description states both possible outcomes.
     - Register bridge unit test (core reset at many phases across a transfer), testbench run
       ``reset_core``
   * - R7
     - With only registered reset copies, ``fig_ready``, ``shot_valid`` and ``reg_ack`` stay high
       for two edges after the reset falls.
     - moderate
     - Ports close from a port-open flop before any reset copy acts (see row S1, which replaced
       the plan's asynchronous gating).
     - Testbench runs ``reset_core``, ``reset_reg`` and ``reset_both``
   * - R8
     - A greedy start at a class boundary gives a touch that another start avoids ((4,4) then
       (1,0), (3,0), (3,1)).
     - moderate
     - The class order and the first and last sub-field of every class pass are chosen together
       by the exact rule of the specification, which the model implements.
     - Model tests against a brute-force search, interleaver unit test, testbench case
       ``r8_order``
   * - R9
     - Six bands of 146 M7 tracks hold 876 of 2,656 tracks on a 170 um core, short of a third.
     - moderate
     - Band width is worked out from the final outline.
     - Floorplan check (fails below a third, seen failing on a narrowed band)
   * - R10
     - The cells of the listed units take 7,400 to 7,800 um2, so a 170 x 272 um core is over 52%.
     - moderate
     - The outline is set from the first synthesis at 52% and 1:1.6.
     - Floorplan check (starting utilization and aspect ratio)
   * - R11
     - A freeze gate at 5% of the 928 MHz period leaves the RTL about 90 ps short at 960 MHz.
     - moderate
     - The RTL is judged at 1,041.7 ps. The base closes with 36 ps of extra setup margin and
       counts the endpoints within 36 ps.
     - Placed timing report at 1,041.7 ps in the run records
   * - R12
     - With the column taking a shot every 8 cycles, the deflection sequencer still holds up to
       about 260 shots (some 2 us) when ``STATUS[2]`` falls, so a host that calibrates as soon
       as ``STATUS[2]`` reads 0 exposes them during calibration.
     - serious
     - ``STATUS[2]`` means that every word of the committed segment has been accepted at the
       shot port. The host's procedure in the integration notes also waits for the sequencer's
       own buffer to drain.
     - Test ``hold_status`` of revision ``ssa_960_m1`` (``shot_ready`` at one shot in eight,
       ``STATUS[2]`` read at 1 until the last word is accepted); integration notes, section
       "Output hold"
   * - R13
     - A hold that acts once a segment's first word has left is no safe start: a marker waiting
       in the skid buffer cannot be withdrawn, and a segment whose first sub-field is 0xEE is
       taken about 1,900 cycles before its first word leaves.
     - serious
     - The hold acts only at the commit point, the cycle in which the interleaver takes a
       segment. A committed segment is sent in full, a write in the commit cycle may go either
       way, and no segment commits after the write's ``reg_ack``.
     - Tests ``hold_commit`` and ``hold_sweep`` of revision ``ssa_960_m1`` (every write offset
       around commit, with and without a marker and with the late sub-field 0xEE)
   * - R14
     - A gated ``CONTROL`` bit in the RTL cannot be proved equal to a layout whose spare flops
       sit on the ungated clock, and a "nearest" reset copy can be one of ``clk_reg``.
     - serious
     - ``CONTROL`` is an ungated register with a load-enable multiplexer, an exception to the
       clock-gating rule written in the RTL patch and the specification. RTL and layout take the
       same registered reset copy of ``clk_core``.
     - Equivalence in the signoff run of revision ``ssa_960_m1``; test ``hold_reset`` (a core
       reset clears the bit, a register-port reset leaves it)
   * - R15
     - After the 960 MHz rounds many endpoints sit within 35 ps at SS, and a spare gate with a
       detour of up to 25 um costs tens of ps with no resizing allowed.
     - moderate
     - Each cut net is chosen by its worst slack at SS on the 960 MHz database, which must
       exceed the inserted delay and detour plus the margin derived in the specification.
       Registered levels are cut, not per-cycle enables.
     - Record of the metal change (slack through each cut net before and after) and the signoff
       run of revision ``ssa_960_m1`` (setup at SS, hold at FF)
   * - R16
     - A 15 um radius needs a 15 um grid, some 2,000 spare cells (4%) against the planned 1% to
       2%.
     - moderate
     - A 25 um grid: 35 groups in the logic band and three in each pin channel, 852 cells. The
       specification gives the dropped positions and both utilization figures.
     - Floorplan check (spare places, mix, ties, loose outputs, chains), seen failing on a moved
       group and on a connected spare output; placement record of the spare cells
   * - S1
     - ``rst_core_n`` falls in the setup window of a ``clk_reg`` edge as the core's acknowledge
       arrives. The reset synchronizer's falling output reaches the bridge flops unsynchronized,
       so the state can advance while ``reg_ack`` stays low and the host waits forever. Ports
       gated by the asynchronous output can fall anywhere in the cycle.
     - serious
     - Each ``reset_sync`` output passes two more flops in its domain before it gates ports or
       bridge logic. A port-open flop closes the ports before the first reset copy acts and opens
       them after the last copy releases.
     - ``reset_ctrl`` and register bridge unit tests, testbench reset runs
   * - S2
     - Shots only in (0,0), (4,0) and (5,0). The first class pass must start at (0,0) because it
       begins while the last pass is still writing, so (5,0) follows (4,0) and touches it,
       although (4,0), (0,0), (5,0) has no touch.
     - moderate
     - Output starts once the queue and directory are complete, and the order of all class
       passes, the first included, is chosen as a whole. The worst pause is unchanged, because a
       segment whose first class is empty already waited for the whole last pass.
     - Model tests, interleaver unit test, testbench case ``r8_order``
