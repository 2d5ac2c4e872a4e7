Design review of the architecture
=================================

Before design work started, the architecture plan was read against the
requirements alone, to find the faults that a concrete case could show. Cases
were worked through it by hand (area and pin counts against the floorplan,
timing budgets, clock and power plans, and the design's own hazards), its
budgets were recomputed, and only faults with a failing case were kept.
Nothing was simulated or laid out for this. Findings R1 to R14 come from that
reading, and S1 to S4 from a second reading of the plan with its first fixes
in place. C1 to C4 come from a reading of the stream cache's changes made
during implementation (the set-index fold, lock release at the grant, the miss
table's bypasses, two descriptor slots and deferred misses), done the same way
from the requirements and the specification alone. R15 to R18 come from a
reading of the plan for release 1.1 (spare cells and the first metal-only
change), and R19 to R23 from a reading of the plan for release 1.2 (hold-buffer
recovery) against the constraints, the flow's clock-tree and final stages, the
hold-buffer record and the sign-off command's documentation, both done the
same way. D1 to D5 are defects of release 1.2 that were found after it: D1 to
D3 by simulations of its RTL against the interface specification, D4 by a
reading of its reset synchronizers, and D5 by a reading of its ECO sign-off
configurations against the requirements. Each fix below is part of the
specification.

The last column names the test or run that covers each case. Every bench run,
synthesis, layout and sign-off run named there has been made, and its results
are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An 8x8 luma block at 4 columns needs 14 rows of the intermediate store
       at once (rows 7 to 14 of the first strip and 0 to 5 of the next, 10
       cycles in). An 8-row store overwrites samples, or the block stretches
       to 19 to 22 cycles and the workload falls to about 3.2 samples a cycle.
     - serious
     - A 16-row store, ring-addressed across strips.
     - Store occupancy assertion. Back-to-back 8x8 luma blocks at 16 cycles in
       the directed and workload runs.
   * - R2
     - Command N (cache 0, luma 8x8) and N+1 (cache 1, chroma 4x4) both start
       reading in cycle 0. Cache 1's slices wait about 16 cycles at the
       crossbar and reach the port about 25 cycles after their reads, against
       13.
     - serious
     - A cache reads a block only after ``slice_grant``, which the crossbar
       gives in command order. The first slice follows GRANT_TO_SLICE cycles
       after the grant.
     - Crossbar slice timing and filter output schedule assertions. Directed
       sequences that alternate between caches.
   * - R3
     - With full scan, shifting a 0 through the core reset synchronizer's
       second stage resets the design in mid-shift, and ASAP7's scan flops
       have no reset pin.
     - serious
     - Synchronous resets in all logic. The synchronizers' flops stay off the
       chains and their outputs are held inactive while ``scan_en`` is high.
       The reset crossing is listed for each mode.
     - Scan shift simulation through every chain. Sign-off crossings check in
       ``func`` and ``shift``.
   * - R4
     - The core holds a write to base[5][3] while stream 5's queued blocks
       finish, and ``reg_rst_n`` pulses for 30 ns. The requester then starts a
       read of a size register and takes the late acknowledge of the write as
       its own, and the core may write the base value into the size register.
     - serious
     - The core performs the sampled access to the end, invalidation included,
       but acknowledges it only if it is still requested. After a register-port
       reset no request is sampled until the core has finished. The minimum
       reset length covers the handshake.
     - ``reg_reset`` run (reset during a BASE write under traffic, next access
       checked) and ``reset_min`` run.
   * - R5
     - A 15x15 luma window at tile offsets (10, 2) covers 3 by 5 tiles, whose
       ways take 30 bits. With the block fields the queue entry needs at least
       53 bits against the queue's 46, and the single-port tag SRAMs cannot be
       read a second time when the block is read out.
     - serious
     - The queue word keeps the lookup fields. Flop arrays at the same index
       keep the ways (32 x 30) and the read fields.
     - ``directed`` run with a fetch at those offsets.
   * - R6
     - With the cache chosen by ``stream[3:2]``, one macroblock of each stream
       in turn sends streams 0 to 3 to one cache back to back. About 250 lines
       pass through 16 miss entries held 134 cycles each, about 1.5 samples a
       cycle, while the other caches idle.
     - serious
     - The cache is chosen by ``stream[1:0]``. The prefetch queue holds
       pending descriptors, so dispatch goes on while lookups wait, and the
       lookup runs ahead of the reads through it.
     - ``workload`` run (throughput figure). The reference model's trace of the
       workload.
   * - R7
     - At 3 filter columns an 8x8 block takes strips of 3, 3 and 2 (24 cycles)
       and the workload runs at 2.4 samples a cycle. At 5 an 8-wide block
       still takes two strips. Choosing the parameter by cell count could pick
       3.
     - serious
     - ``FILTER_COLUMNS`` stays 4. The first synthesis records the cell counts
       at 3, 4 and 5, and the planned size is corrected if 4 is off it.
     - First synthesis run record.
   * - R8
     - Stream 0's macroblock at luma (320, 160) with both vectors at (1/4, 1/4)
       needs 8 lines in one four-way set. The first luma fetch of the second
       picture waits, its miss then has about 80 filter cycles to return in
       136, and the filter idles about 50 cycles a macroblock (at most 3.2
       samples a cycle).
     - serious
     - ``tile_y[2]``, ``picture[0]`` and ``comp[1]`` are folded into the set
       index, but not into ``tile_x[0]``. A waiting lookup does not hold up
       the cache's other streams. The reference model's trace of the
       workload gives the stall term before the cache RTL.
     - This fetch pair in the ``directed`` run. ``workload`` figure.
   * - R9
     - About 910 nets cross the band at the filter's west edge, which needs
       50 um at half of M4 and M6, and the 256x32 SRAM is 42 um tall with M1
       to M4 blocked. The planned 40 um band fits neither.
     - serious
     - A 55 um band with partitions about 153 um high (cache 115 x 153, filter
       46 x 153, top 555 x 216 um).
     - Global route of the top with no overflow. Floorplan check.
   * - R10
     - A cache's macros alone draw 19.1 mW over about 17,500 um2. At about
       1.5 W/mm2 with one feed point a bump on a 50 um pitch, the top needs
       about 2.5% of drop against the 2% allotted, while a partition uses
       about 0.2% of its 1%.
     - serious
     - 0.5% to each partition and 2.5% to the top, with each bump modelled as
       several feed points across its pad.
     - Sign-off drop check at every level.
   * - R11
     - Coded as 1920x1088, sixteen bi-predicted 4:2:0 streams at 30 frames a
       second need 3.008 G samples/s, which is 3.134 a cycle at 960 MHz and
       not 3.11.
     - minor
     - The target is 3,134 samples per 1,000 cycles.
     - ``workload`` run (throughput figure).
   * - R12
     - The setup uncertainty of 31.25 ps, kept at 1.0 GHz, is 1.25 ps above 3%
       of the 1.0 ns period.
     - minor
     - No fix. The value is stricter than required, and the ECO keeps it.
     - Sign-off timing of the 1.0 GHz ECO databases.
   * - R13
     - The first filter outline of 43 x 161 um gives 58.9% utilization
       against 58%.
     - minor
     - All outlines are recomputed from measured areas after the first
       synthesis.
     - Floorplan check.
   * - R14
     - About five hold buffers on each SRAM input (840 inputs a cache) add
       about 4,200 placed cells a cache.
     - minor
     - The placed-cell estimate includes them, and the first placement
       records them.
     - First placement run record.
   * - S1
     - Cache 0 reads a 4x4 chroma block in cycles 0 to 3, and cache 1 is
       granted the next block in about cycle 2. A nearly full fill buffer
       stalls cache 0's read port for a cycle, its last read moves to cycle 4,
       and the two caches send slices in the same cycle.
     - serious
     - Reads of a granted block are never stalled. Fill beats wait in the fill
       buffer, whose fullness holds ``m_axi_rready`` low through
       ``fill_ready``. The next grant comes no sooner than the previous
       block's slice count in cycles after the previous grant.
     - Crossbar slice timing assertion. Directed sequences that alternate
       between caches. ``backpressure`` run.
   * - S2
     - Software reuses a picture buffer at the same address for a new picture.
       Lines are invalidated only on a base write or a core reset, so fetches
       of the new picture return the old picture's samples from the cache.
     - serious
     - Every ``BASE`` write invalidates the picture's lines, even with an
       unchanged value. Software writes the entry after the new picture is in
       memory.
     - ``base_write`` run.
   * - S3
     - ``pred_ready`` is held low during a block. The slice link has no stall,
       so the filter goes on and overruns its 16-row store.
     - serious
     - An egress buffer of PRED_FIFO_WORDS (32) words, bypassed when empty.
       A block is granted only when room for all of its words is reserved.
     - ``backpressure`` run.
   * - S4
     - A core reset arrives while ``reg_ack`` is high. After it the core sees
       ``reg_req`` still high, samples the bus again while the requester
       changes it for the next access, and writes a wrong register.
     - serious
     - Address, data and direction are held in ``reg_clk`` registers that no
       reset clears, loaded only when a new request starts. The core reads
       only that copy. This alone did not close the case (D2): the request
       level now also falls in the ``reg_clk`` cycle after ``reg_ack`` rises.
     - ``core_reset`` run, with the trials of D2.
   * - C1
     - A cache looks up one tile a cycle, hits included, so a run of blocks
       from one cache takes at least as many cycles a block as its windows
       have tiles. A 4x4 chroma window spans up to six tiles against four
       slices, a 4x4 luma window up to eight against six, and a 4x8 luma
       window up to ten against eight, so the rates that the interface gave
       for every block fail on such runs.
     - moderate
     - The interface states its rates for blocks spread over the caches and
       gives the one-cache bound. The specification's six-tile example is
       corrected. No change to the lookup, since the workload spreads its
       streams over the four caches and meets its target.
     - ``rates`` run: one cache's six-tile 4x4 chroma hits, held to six
       cycles a block.
   * - C2
     - Block B's tile T1 is deferred, and its tile T2 in the same set waits. If
       a younger block's tile in that set were looked up before T2, it would
       allocate the miss entry of a line that T2 then merges into, so no entry
       would name B and B could be granted before its line is present.
     - moderate
     - Already handled: a waiting tile rewinds its stream, so a stream's tiles
       are looked up in order and no younger tile of the stream passes T2.
       The specification now says so, and that B is done only when its last
       tile has found its line.
     - Pipeline model (in-order lookups). ``directed`` run: a deferred and a
       waiting tile of one block whose line a younger block needs, with the
       grants held back.
   * - C3
     - A miss allocated between a block's grant and its first line-memory
       read could pick a line that the block still has to read. If the miss
       entry noted only blocks whose reads had started, a fast slave's beats
       would overwrite the line first.
     - moderate
     - Already handled: the list of blocks still being read starts in the
       cycle after the grant and ends with the block's last line-memory read,
       and is taken both when the entry is allocated and when a deferred tile
       takes its way. The specification now says so.
     - Pipeline model (fill beats held while a released line may still be
       read). ``directed`` run: released-way trials with a fast slave whose
       granted 8x8 window starts at column offset 0.
   * - C4
     - The specification gave two workload figures for the first set index
       (2,357 and 2,389) without saying what each came from.
     - minor
     - The first is the RTL's workload run and the second the reference
       model's cycle model, which the text now names.
     - None needed.
   * - R15
     - Spares placed before the clock tree would change the placement, tree
       and routing of every level, so ``make`` could no longer rebuild
       release 1.0's databases, and the 1.0 GHz rounds and the top's tree
       would run on other layouts.
     - serious
     - The spares are a scripted stage on each routed database
       (``flow/spares.tcl``), in free sites with only fill taken out, no logic
       cell moved, the tree untouched and only the tie nets routed, and each
       spared database has a ``[frozen]`` table on its start. The base flow
       is unchanged.
     - ``[frozen]`` check of every sign-off run on the spared databases.
       ``make check-spares`` (wiring of every other net unchanged). The
       rebuild of the base databases byte for byte (run record *Spare cells and
       the first-error change*). All of these again in the release run (run
       record *Release 1.1*).
   * - R16
     - A 25 um reach in the top's thin band needs two rows of groups about
       42 um apart, about 310 cells, 2.6% of the top's cells.
     - moderate
     - One row along the middle of the band about 50 um apart, with extra
       groups at the register block and the AXI master, under 1% of the
       top's placed cells. The partitions keep the 25 um reach.
     - Spare counts, shares and reach of every level in
       the run records *Spare cells and the first-error change* and *Release
       1.1*, from ``reports/spares.txt`` of the stage,
       which fails at 1%.
   * - R17
     - A clear and an error beat in one core cycle cannot be aimed at from the
       ports, because the clear crosses from ``reg_clk``. A case that aims at
       it can land a cycle late and pass without meeting the clear, so a
       mutant that drops ``|| status_clear`` would survive. The plan also
       stated the meeting only for the count.
     - moderate
     - The beat wins the meeting for ``axi_error``, the count and the ID. The
       bench sweeps the beat from 8 core cycles before the clear to 8 after
       it, each followed by a second beat, accepts only the two legal results
       and fails unless both occur in order.
     - The ``first_error`` case of the patched bench, run inside
       ``registers``. The mutants of ``mcf_top_registers`` in the patched copy
       (``make mutants-first-error-registers``), and a hand mutant without
       ``|| status_clear``, which the case catches.
   * - R18
     - The ID after a clear with no new error was not defined.
     - minor
     - The field reads 0 after a reset or a clear until the first error
       beat, as the frozen RTL already clears it.
     - The ``first_error`` case reads it after a clear with no new error.
   * - R19
     - Ordering the chains again on the saved clock-tree database comes after
       that stage's hold repair, which has already put about 1,000 buffers on
       the cache's fill-slot hops; moving each scan input to its new
       predecessor leaves those buffers driving nothing, and the hold-buffer
       script fails on them.
     - serious
     - The chains are ordered inside the clock-tree stage, right after the
       tree is built and before the first hold repair (``flow/scan_order.tcl``),
       and ``scan_chains.txt`` is written there from the stitched order.
     - ``make hold-buffers`` by class on every routed netlist, which fails on
       a buffer that drives nothing. The scan and reset simulations of
       ``make gatelevel`` on every routed netlist, and the floorplan check's
       trace of every chain (run record *Hold buffers of release 1.2*).
   * - R20
     - Each partition configuration's ``"*"`` port entry allowed a minimum
       input delay of 0 only, so a budget of about 28 ps on ``slice_data`` or
       52 ps on ``fill_data`` would fail the sdc check in all four
       configurations, and an entry after ``"*"`` can only tighten it.
     - serious
     - ``"*"`` allows the largest budget, and each budgeted group has its own
       entry in ns ahead of ``"*"``, with the measuring run named beside them.
       Outputs keep a minimum of 0.
     - The whole sign-off runs of both partitions in both revisions
       (``runs/signoff.csv``), and the release run.
   * - R21
     - The earliest ``slice_data`` arrival leaves about one hold buffer a bit
       after the margin, 220 against the 210 that a 70% cut of the filter's
       inputs allows, and the block aim of 7,600 was only the class aims
       added up.
     - moderate
     - The aims are 60% fewer in each partition's input classes and at most
       8,000 hold buffers in the block.
     - The hold-buffer counts by class and level before and after (run record
       *Hold buffers of release 1.2*).
   * - R22
     - Clocking the top's AXI capture registers earlier moves their shortfall
       onto ``fill_data``, since ``u_axi_master.beat_data`` feeds it with no
       logic between, or cuts its arrival at the caches under their new
       budget.
     - moderate
     - The top's clock-tree targets stay, and its buffers behind
       ``m_axi_rdata`` stay, listed with their cause.
     - Flat timing of both revisions in both modes at both corners
       (``make flat-timing``, ``make flat-timing-eco``), and the flat hold
       slack at every budgeted pin (``make input-budgets-check``).
   * - R23
     - New trees and routing in every level change far more than 4% of the
       cells that requirement 7 counts from the frozen base, and redo the base
       layers that release 1.1's metal-only change kept.
     - serious
     - Release 1.2 is a new base layout for both speed bins, made before
       tapeout. The 1.0 GHz rounds, the spares and the first-error change are
       made again from it, the 4% is counted from it, and release 1.1 stays
       buildable at ``3d057f3``.
     - The ECO change count on the new base (``make check-eco-changes``), the
       ``[frozen]`` checks of the spared and first-error runs, and the release
       notes.
   * - D1
     - A SIZE write meets a core reset after the core has written SIZE and
       while it shows done, before ``reg_ack`` has risen. The port's
       synchronizers still show done after the reset has cleared it, so the
       port acknowledges, and the requester lowers ``reg_req`` before the core
       can take the access up again after the tag clear. SIZE then reads 0
       (20 of 46 trials), and a SIZE read returns the value from before the
       reset (7 of 16).
     - serious
     - A ``reg_clk`` flag of ``core_rst_n``, three flops cleared
       asynchronously and rising on the third ``reg_clk`` edge after the
       release, holds off a new acknowledge from the reset's assertion. By
       then the port's synchronizers show the core after the reset, and the
       core performs the pending access again after the tag clear.
     - ``core_reset`` run: SIZE writes and reads with the reset 2 to 47 core
       cycles after ``reg_req``, and in every run a monitor of accesses that
       meet a core reset. The crossing check of every sign-off run of the
       top.
   * - D2
     - A core reset comes under the held ``reg_ack`` of a ``BASE`` write. The
       request level stayed high until ``reg_req`` fell, so after the tag
       clear the core performed the answered write again, and the port, which
       could not yet see the core busy, sampled the next access into the
       copy. The table was then written at the next access's address with its
       data (``BASE`` entry 0x011 took the ``reg_wdata`` of an ``ERROR_INFO``
       read), and the done that followed answered the next access. 7 of 24
       trials failed.
     - serious
     - The request level falls in the ``reg_clk`` cycle after ``reg_ack``
       rises, so the core never takes up an answered access. A new request is
       sampled only while the core shows idle and ``reg_ack`` is low.
     - ``core_reset`` run: 24 trials with an ``ERROR_INFO`` read or a SIZE
       write raised after ``reg_ack`` is seen low or in the cycle it falls,
       with ``reg_req`` first seen low from 58 to 81 core cycles after the
       release, and every ``BASE`` entry of the run read back.
   * - D3
     - Commands taken before a SIZE write wait in the command skid buffer
       behind a low ``pred_ready``, and the scheduler read the stream's size
       only when it issued them, so the last two used the new size.
     - serious
     - Each skid-buffer entry keeps its stream's picture size from the cycle
       the command was taken, and the scheduler uses that copy. The write
       needs no drain and is still acknowledged while ``pred_ready`` is low.
     - ``registers`` run: 70 commands behind a low ``pred_ready`` and a SIZE
       write from 64x64 to 32x32, acknowledged within five ``reg_clk``
       cycles.
   * - D4
     - A reset asserted asynchronously into registers with synchronous
       resets reaches some of them before a clock edge and others after it,
       or leaves one metastable. The register unit's DONE (3'b111) could
       become TABLE_UPDATE (3'b110) at that edge and write the ``BASE`` SRAM,
       which no reset reaches, at the next. The ``reg_clk`` registers take
       ``reg_rst_n`` the same way.
     - serious
     - Each reset synchronizer keeps its asynchronously cleared pair as the
       gate of the handshake outputs and ``reg_ack``, and drives the logic's
       reset through two more flops without a reset, so every register but
       the synchronizers' own sees its reset asserted and released on clock
       edges. The minimum reset lengths are unchanged, because the logic's
       reset lasts as long as before, two edges later.
     - No simulation: a two-state simulation cannot show it. The crossing
       check of every sign-off run of the top (the raw resets reach only the
       synchronizers) and the equivalence of the routed netlists with the
       RTL; the reasoning is in the run record.
   * - D5
     - The ``[frozen]`` tables of the 1.0 GHz configurations started from the
       rounds' own output, so a round that moved or resized clock buffers, or
       changed pins, the outline or the grid, would still pass.
     - serious
     - They start from the base revision's routed DEF and keep ports, logic,
       placement, clock tree, pins, pin order, outline and the layers that no
       signal uses. ``make check-eco-changes`` also holds the supply wiring,
       die area and rows, which share layers with signals.
     - ``[frozen]`` of every 1.0 GHz sign-off run, ``make
       check-eco-changes``, and its faulty case ``make
       check-eco-supply-bad``.
