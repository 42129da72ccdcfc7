Mutants, bench of 11 runs
=========================

``signoff run signoff/strait_brf.toml --only mutants -j 6`` on the RTL of commit
720a7d6 draws 30 mutants over all modules and 20 more in control logic. The
first run caught 21 of 30 and 15 of 20. Four sharper checks then caught
mutants 26, 31, 32 and 99: out_clk following the rising pad clk in
``test_mode`` (run ``registers``), an address-decoder fault beside the stuck
cell in run ``bist_stuck``, and run ``handover`` at 776 pixels, where every
column falls on an odd pixel and a band's copy waits for the previous band.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - all modules
     - 21 of 30
     - 24 of 30
     - 26
   * - control logic
     - 15 of 20
     - 16 of 20
     - 14

The all-modules bar was still missed by two.

Second pass
-----------

``signoff run signoff/strait_brf.toml --only mutants -j 4`` on the RTL of commit
cb180c8, with the bench changes below, caught 26 of 30 and 16 of 20. The draw
is the same, and two of the six survivors had a test at the pads.

Mutant 22 leaves ``check_data`` of strip 5's collar without its reset. With the
clock running it loads 0 on the reset synchronizer's edges, but in
``test_mode`` the reset comes straight from the pad. If the clock is stopped
while the collar compares read data, the stale strobe survives the reset, and
the first edge after it compares the cleared read register and sets a fail
bit. Run ``bist`` now stops the clock in the last element of a 14N test,
resets the chip in ``test_mode``, gives four capture edges and reads the
registers back at their reset values::

  ERROR at 302381.2 ns: BIST_FAIL after a reset in test_mode during BIST reads 0x0020, expected 0x0000

Mutant 28 inverts ``addr[5]`` of the coefficient SRAM at the macro pin. Every
functional access is permuted alike and the BIST port is untouched, so
imaging and BIST alone cannot see it. Run ``bist_stuck`` now plants its stuck
cell (word 77, bit 13 at 1) in the coefficient SRAM as well as in strip 6, and
expects ``BIST_FAIL`` bits 6, 10 and 12 from both tests. It then writes
coefficient words 76 to 78 over SPI. Coefficient word ``w`` is word ``w`` of
the macro, so word 77 must read back with bit 13 set and its neighbours as
written::

  ERROR at 132220.0 ns: coefficient word 77 (band 38, smile) reads de3794937a089c8c, written, with the stuck bit, de3794937a08bc8c

.. list-table::
   :header-rows: 1

   * - Draw
     - First run
     - First pass
     - Second pass
     - Bar
   * - all modules
     - 21 of 30
     - 24 of 30
     - 26 of 30
     - 26
   * - control logic
     - 15 of 20
     - 16 of 20
     - 16 of 20
     - 14

The runs stay at 11. Run ``bist`` grows from 558 to 638 us of simulated time
and ``bist_stuck`` from 78 to 133 us, about 0.2 s of wall time at the bench's
usual speed. ``--only lock,design,bench`` passes with every run.

The remaining survivors were rebuilt and studied, and none changes what the
pads show within the specification:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test sees it
   * - 1
     - ``columns_frame[10]`` stuck at 1 in the scheduler
     - Differs only when a band completes 1024 frames after the column set
       was sampled, long after the column task has run or expired, so its
       result can never be committed.
   * - 2
     - warp ``fetch_index[1]`` inverted
     - The four coefficient words are read in the order 2, 1, 0, 3 with the
       same addresses, load targets and ready cycle, while every other
       request on the port waits.
   * - 3
     - one Booth term of the imaginary product tree lost
     - Needs a multiplier operand of -24577 or less, but twiddles stay within
       ±16384 and stored spectra within ±23170.
   * - 10
     - stream 2 ``fetching`` inverted
     - The stream still fetches half a word a cycle. It primes two cycles
       later and reads a few words past the line end, which only takes
       correlator strip cycles. Run ``workload`` passes on it with
       ``drain_cycles`` 1,407 instead of 1,405, and the specification gives
       no latency closer than its 2,100-cycle limit.

With the all-modules bar met, the row ``strait_brf:mutants:all`` in
signoff/pending fails the check as stale ("nothing fails under the pending
row") until it is removed. Coverage and the netlist simulations were not run
again with these bench changes.

Third pass
----------

The column sampler's input register moved the draw. ``make mutants JOBS=4``
on commit bd492f2 caught 25 of 30 over all modules and 16 of 20 in control
logic. The new survivor, mutant 28, holds ``write_band[0]`` at 0 in the
sampler's even-pixel load, so an odd band also loads ``even_pixel``. The
next even band loads it again before any odd band reads it, because bands
arrive in order and every frame starts at band 0, so no output changes.
Mutants 1, 2, 3 and 10 survived as before.

Mutant 10 inverts ``fetching`` of stream 2, and control mutant 98 keeps stream
0 fetching after its last word. Either stream then reads on past the line's
end until its buffer is full. A band line holds ``L/2`` words, and a strip
word beyond them holds an older line's pixels. The windows never use them,
so the images stay correct. Reading those words is still wrong, and it also
takes strip cycles from the correlator. The SRAM model now fails any
functional read of a store strip at word ``L/2`` or beyond. The bench gives
the model the case's line length through the package ``strait_brf_tb_pkg``
once the chip is programmed, so runs ``registers`` and ``bist_stuck`` leave
the check off. The check covers stream and correlator reads alike. At 1024
pixels the 9-bit word counter wraps to the line's first words, so only the
runs at 256, 768 and 776 pixels (``short``, ``resets``, ``bist``,
``refit_short``, ``handover``) can see such a read. The check was seen to
fail on mutant 10 in run ``short``, and on mutant 98 in the same run::

  [209471000] %Error: sram_1p_bist.sv:112: Assertion failed in strait_brf_tb.dut.u_core.u_strip_2.u_sram.u_core: strait_brf_tb.dut.u_core.u_strip_2.u_sram reads word 128 of a band line of 128 words

``make function JOBS=4`` with the check gives::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        16 of 16 items passed, 192 s
          note: the runs took 64 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 259 s
  PASS  mutants      2 of 2 items passed, 1008 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (bd492f2)
     - After
     - Bar
   * - all modules
     - 25 of 30
     - 26 of 30
     - 26
   * - control logic
     - 16 of 20
     - 17 of 20
     - 14

Coverage reads 97.6% of lines and 96.2% of branches, and the bench figures
are unchanged (87,381 frame cycles, 1,405 drain cycles, 26 bands refit). The
survivors are now mutants 1, 2, 3 and 28 over all modules, and 100, 101 and
103 in control logic. The row ``strait_brf:mutants:all`` is removed from
signoff/pending.

The bench's runs took 64 s together, against 53 s in CI's function run of
commit c89c60c. Both are over the 40 s that the sign-off asks for. The
machine was shared with a flow run, and runs that cannot trip the check
(``workload``, ``converge``) grew most, so the difference was not traced to
the check. ``signoff run --only gatesim`` at commit e3e5467 on the synthesis
netlist of run signoff-9 (commit c89c60c, the same RTL) passed its 11 items
on that netlist in 367 s with the changed model; its item on the final
netlist could not run, because run signoff-9 had no final database. Whether
the model finds the strips in the flattened netlist's instance names, so
that the check is armed there, was not looked at.

Fourth pass
-----------

``make function JOBS=4`` on commit 579a4b0, after the correlator and refit
learned to drop an abandoned frame's work, caught 26 of 30 over all modules
and 17 of 20 in control logic. The survivors were mutants 1, 2, 3 and 28, and
99, 100 and 102. The control mutants are numbered one lower than in the third
pass, so mutant 99 (``capture`` inverted in the load of ``current_length``)
is that pass's survivor 100, and the mutant that run ``handover`` caught in
the first pass is now 98. Mutant 2 is the same ``columns_frame[10]`` mutant
as before. No survivor is new.

Mutant 102 leaves ``busy`` of the cross-power unit out of reset. When it is
high at the end of a reset (its power-up state, or a reset during a
cross-power phase), the unit runs an 82-cycle pass of its own once the
correlator's datapath clock starts, and the shared multiplier takes the
unit's operands instead of the butterfly's for as long as ``busy`` is set. In
every run the first task after reset was frame 0's reference band, whose
load ran beside band 0's copy and took about 140 cycles, so that pass ended
inside the load. Run ``refit_short`` now switches refit on while frame 0
streams, and the case's model starts refit with frame 1. Frame 1's reference
load then ends after 70 cycles, the first butterflies take wrong products,
and the run fails from the all-ones start of the mutant runs::

  ERROR at 624337.5 ns: frame 2 (case frame 2) binned band 0 pixel 2: expected 7bb 6b8 sof 0, got 7b0 6c1 sof 0

The case's end coefficients are unchanged, and frames 3 and 4 still measure
band 31 before the next reference band. The other survivors were rebuilt,
and none changes what the pads show within the specification:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test sees it
   * - 1
     - warp ``fetch_index[1]`` inverted
     - The four coefficient words are read in the order 2, 1, 0, 3 in four
       consecutive cycles, with the same addresses and load targets, and no
       other request can take the port between them.
   * - 2
     - ``columns_frame[10]`` stuck at 1 in the expiry of a column set
     - Differs only for a band of the sampling frame after its last band, or
       of the frame 1024 later. The set is cleared before either, by its third
       job, at band ``NB - 2`` of the next frame, or when that frame is
       abandoned.
   * - 3
     - Booth digit -2 lost in the top row of the imaginary product tree
     - Needs a multiplier operand of -24577 or less. Twiddles stay within
       ±16384, and reference spectra within ±23170 because every transform
       stage halves. Larger operands (down to -32365 in run ``ref1``) occur
       only in the two priming cycles of a cross-power pass, whose products
       carry no tag and are dropped.
   * - 28
     - ``even_pixel`` also loaded in odd bands
     - Every odd band of a sampling frame follows the even band of the same
       frame, which loads all five columns again before the odd band reads
       them.
   * - 99
     - ``current_length`` loaded in every cycle but the capture
     - ``frm_length`` changes only when a frame starts, so the length arrives
       one cycle early. The window and column units change in the cycle after
       the capture, when no band completes and the first sampled word is at
       least 38 words away.
   * - 100
     - BIST ``step`` starts at 2
     - Element 0 writes address 0 three times with the same background, so
       a run ends two cycles later. The specification gives no BIST duration,
       so a test would have to fix the design's own cycle count and the
       latency of both SPI crossings.

``make function JOBS=4`` with the changed run gives::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        17 of 17 items passed, 88 s
  PASS  coverage     3 of 3 items passed, 88 s
  PASS  mutants      2 of 2 items passed, 474 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (579a4b0)
     - After
     - Bar
   * - all modules
     - 26 of 30
     - 26 of 30
     - 26
   * - control logic
     - 17 of 20
     - 18 of 20
     - 14

The runs took 26.0 s of simulation together, and run ``refit_short`` 3.4 s
of it. Coverage reads 97.8% of lines and 96.5% of branches, and the bench
figures are unchanged (87,381 frame cycles, 1,405 drain cycles, 26 bands
refit). From a zero start mutant 102 changes nothing unless a reset comes
during a cross-power phase, which no run arranges.

Frame queue
-----------

The band store's ring and frame queue brought two control survivors into the
draw. ``make function JOBS=4`` on commit 4d9b369, before the fourth pass's
change, caught 26 of 30 over all
modules and 15 of 20 in control logic. Both survivors sit in the branch
``replace_only`` of ``brf_store``, taken when a new frame's first write falls
in the cycle in which the running frame's last pair ends, with exactly one
frame waiting and that frame still being written. The new frame abandons the
waiting one and is adopted at once, and the queue empties.

Mutant 99 reads ``queue_count == 4'd1`` as ``queue_count == 4'd0``. A replace
needs a frame waiting, so ``replace_only`` never rises. In that cycle the store
then adopts the abandoned frame from the queue and writes the new frame into
an entry that is never read, so the abandoned frame is output in place of the
new one. No run cut a waiting frame in that cycle.

Run ``frame_starts`` now ends with case ``queue``: 97 whole 64 x 8 frames, and
after each but the last a frame cut by the next ``sens_sof`` after 64 to 95
pairs. The cut frame waits with bands 0 and 1 complete and band 2 not, so it
never starts a binned band. The whole frame before it ends its last pair
about 106 cycles (80 pairs) after the cut frame's first write. The sweep of
32 cut lengths is sent three times, and one pass sends a number of pairs that
leaves 2 when divided by 3, so each length meets all three phases of the
sensor clock against the core clock. A probe bound into ``brf_store`` outside
the bench saw the cut land in that cycle twice, at 79 pairs in the first pass
and at 81 in the second, with the same hits for other seeds. In the third
pass the 4 to 3 ratio of the clocks steps over it. The run expects every
whole frame exactly and nothing of the cut ones, then ``FRAME_COUNT`` 193 and
``FRAME_ERRORS`` 96. It passes on the RTL and fails on mutant 99, which puts
out case frame 31, the cut one, in place of frame 32::

  ERROR at 2569207.5 ns: frame 43 (case frame 32) binned band 0 pixel 0: expected 83b 929 sof 1, got 772 5db sof 1
  BENCH FAIL: 12 errors, 256 mismatched words

Mutant 90 holds ``replace_only`` at 0 in the queue's replace write, so in the
same cycle the new frame is also written into entry ``queue_tail - 1``. With
one frame waiting, that entry is the head, and the cycle moves
``queue_head`` to ``queue_tail`` and leaves the queue empty. An entry is read
only while it lies among the ``queue_count`` entries from the head, and an
entry joins them only through a push, which writes it in the same cycle. The
extra write therefore lands on an entry that is written again before it is
next read, and no output can change. The mutant passes case ``queue``. The
sign-off's proof does not finish on the eight-entry queue, so it stays a
survivor.

``make function JOBS=4`` with the case gives::

  PASS  bench        17 of 17 items passed, 127 s
  PASS  coverage     3 of 3 items passed, 135 s
  PASS  mutants      2 of 2 items passed, 544 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (4d9b369)
     - After
     - Bar
   * - all modules
     - 26 of 30
     - 26 of 30
     - 26
   * - control logic
     - 15 of 20
     - 16 of 20
     - 14

Coverage reads 97.8% of lines and 96.5% of branches, and the bench figures
are unchanged (87,381 frame cycles, 1,407 drain cycles, 26 bands refit). Run
``frame_starts`` grows from 2 to 3 ms of simulated time, and the runs took
24.6 s together. The bench cannot see which cut meets the cycle, so a change
in the pair schedule's timing could move the hits out of the sweep unnoticed.
The netlist simulations were not run with the new case.

Draw on main
------------

CI's ``make -j2 test JOBS=6`` on commit 456394a, with the ring, both bench
changes above and the same draw, caught 26 of 30 over all modules and 16 of
20 in control logic. The survivors are mutants 1, 2, 3 and 28, and 90, 97, 98
and 101 in control logic. Mutants 97 and 98 are the fourth pass's 99 and 100,
and 90 is the queue's mutant argued above. Mutant 101 is the fourth pass's
102, the cross-power unit's ``busy`` out of reset: with the ring store's
timing, band 1's writes take a few of the strip slots that frame 1's
reference load in run ``refit_short`` needs, its forward transform starts 77
datapath cycles after the clock, and the first butterflies miss the stray
pass.

Run ``refit_short`` now holds ``sens_valid`` low for 160 cycles after frame
1's band 0, the reference band, a pause the specification allows between
pairs of a frame. No write or stream read meets the load's 64 store reads,
so the forward transform starts 72 cycles after the clock and overlaps the
last 10 cycles of the stray pass. The load's length no longer depends on the
sensor's phase. The mutant still failed with five seeds and with the pause
begun up to 32 pairs late (transform at cycle 74), and passed with it begun
40 pairs late (cycle 77). The run passes on the RTL and fails on mutant 101
from the all-ones start::

  ERROR at 625537.5 ns: frame 2 (case frame 2) binned band 0 pixel 2: expected 7bb 6b8 sof 0, got 7af 6c2 sof 0
  BENCH FAIL: 16 errors, 9667 mismatched words

``make mutants JOBS=4`` with the pause gives::

  PASS  mutants      2 of 2 items passed, 439 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (2f7d087)
     - After
     - Bar
   * - all modules
     - 26 of 30
     - 26 of 30
     - 26
   * - control logic
     - 16 of 20
     - 17 of 20
     - 14

The bench figures are unchanged (87,381 frame cycles, 1,407 drain cycles, 26
bands refit). The runs took 30.1 s of simulation together on a loaded
machine, and run ``refit_short`` 3.7 s of it. The margin is small, because a
load or fetch unit a few cycles slower would end the overlap and let the
mutant pass unnoticed. From a zero start the mutant still changes nothing
unless a reset comes during a cross-power phase. Coverage and the netlist
simulations were not run with the pause.
