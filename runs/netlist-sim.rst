Run netlist-sim: scan and BIST simulations on the final netlist
===============================================================

Both simulations ran on the final netlist of run signoff-6
(``build/flow/results/ihp-sg13g2/strait_brf/scan/6_final.v`` with
``chains.txt`` beside it), with the kit's SRAM Verilog models used in place
and the standard cells modelled from their Liberty files, as
``scripts/cell_models.py`` builds them. The RTL of the capture comparison is
the working tree's, whose only change against commit 09cb2ef gates
``scan_en`` with ``test_mode`` at the top and so does not act in
``test_mode``. This is a draft: the release netlist has not been simulated.

.. code-block:: text

   make netlist-sim NETLIST=<netlist> CHAINS=<chains file>
   python3 scripts/scan_shift_sim.py --capture --netlist 6_final.v --chains chains.txt --work <dir>
   python3 scripts/scan_shift_sim.py --self-test --capture --netlist 6_final.v --chains chains.txt --work <dir>
   python3 scripts/bist_sim.py --netlist 6_final.v --work <dir>
   python3 scripts/bist_sim.py --self-test --netlist 6_final.v --work <dir>

Memory BIST
-----------

The bench (Icarus Verilog, four-state) resets the chip, reads ``ID``,
``CTRL`` and ``STATUS`` over SPI at 12.5 MHz, starts the 14N test with a
``CTRL`` write, polls ``STATUS`` until ``bist_done``, reads ``BIST_FAIL`` and
``CTRL``, clears ``STATUS`` and repeats this for March X, with ``clk`` at
7.5 ns. A monitor on each macro's BIST pins counts the writes and reads of
each test, which must be 5 and 9 per word for 14N and 3 and 3 for March X, on
256 words or on 64 for the scratch. A register read with an unknown bit fails
the run.

.. code-block:: text

   14N: done within 3931 clk cycles of the start write, 15680 writes and 28224 reads on the BIST ports, STATUS 0x0001, BIST_FAIL 0x0000 (no SRAM)
   MarchX: done within 2144 clk cycles of the start write, 9408 writes and 9408 reads on the BIST ports, STATUS 0x0001, BIST_FAIL 0x0000 (no SRAM)
   BIST SIM PASS: 14N and March X on 13 SRAMs at 7.5 ns, started and read over SPI

The self-test writes a variant of the kit's core model under its work folder
and switches two faults on by parameter, after the fault models of "Memory
Testing: Fault Models and March Algorithms" (stuck-at faults, address decode
faults): word 0x2D bit 17 of ``u_core.u_strip_6.u_sram`` stuck at 1, and
address 0x93 of ``u_core.u_work_ram.u_sram`` decoded to word 0x6C. Both tests
must report exactly ``BIST_FAIL`` bits 6 and 11.

.. code-block:: text

   14N: ... STATUS 0x0005, BIST_FAIL 0x0840 (u_core.u_strip_6.u_sram, u_core.u_work_ram.u_sram)
   MarchX: ... STATUS 0x0005, BIST_FAIL 0x0840 (u_core.u_strip_6.u_sram, u_core.u_work_ram.u_sram)
   SELF-TEST PASS: both tests report BIST_FAIL 0x0840 (u_core.u_strip_6.u_sram, u_core.u_work_ram.u_sram)

Each run took 34 s (compile and 86 us of simulated time).

Scan
----

The bench (Verilator) holds ``test_mode`` high and clocks pad ``clk`` at
40 ns, with chain ``i`` entering on ``sens_pix[i]`` and read on
``out_pix[i]`` 1 ns after each rising edge. The sequence is a flush of 0011
longer than the longest chain, a walking one and a walking zero across the
chains, a random sequence of its own for each chain, then a load, one
capture cycle with ``scan_en`` low and an unload. Without ``--capture`` (as
the stitch stage runs it) the load is all zeros and the unload is checked
for its shifted bits only. Every output bit is checked
against the position it must come from, so a stuck, broken, swapped, longer
or shorter chain fails. The measured delay is where the chain's own random
sequence is found in its output.

For the capture, the RTL is elaborated by Yosys to list its registers, and
every chain flop whose name and width match an RTL register bit is loaded
with a random value. Synthesis merges register bits whose next-state
functions are equal once the flops are split into bits and ABC has swept the
logic, so the inventory repeats those passes on the flattened RTL
(``techmap``, then ``abc`` and ``opt -fast`` twice, with the memories left
unmapped). An RTL register bit with no netlist flop of its own is written
with the value of the flop it merged into, and every netlist flop of such a
group is loaded with one value, so the result does not depend on which bit
synthesis kept. In the netlist below every group has exactly one flop.
Register bits that the passes reduce to a constant hold their reset value.
The other flops are loaded with their reset value and are not compared. They are the recoded state registers of ``brf_refit``,
``brf_store``, ``brf_corr_peak``, ``brf_corr_sched`` (``task_kind``) and
``brf_corr_load`` (``source_q``), and the four ``brf_stream`` buffers, whose
flops the netlist names as two vectors per array (``buffer[0][0]`` to
``[95]`` and ``buffer[1][0]`` to ``[71]``) that the script does not map to
words. Flops reset to 1 are inverted in the netlist and compared as such.
A Verilator simulation of the RTL writes the same load into its registers,
and the SRAM outputs seen by the netlist in the capture cycle into the
models, and gives one capture edge with ``scan_en`` low. The falling-edge
``spi_miso`` register at chain 7's head is overwritten by the unload before
it is seen.

The capture figures below come from the stitch-stage netlist of commit
f4078c1 (``3_scan.v`` with its ``chains.txt``), which has no clock tree yet.
That does not matter for a zero-delay capture.

.. code-block:: text

   RTL register bits without a flop of their own: 266 loaded from the flop they merged into (72 groups, 72 flops loaded alike), 126 constant, 15 held at reset (u_core.u_corr.u_load.source_q, u_core.u_corr.u_peak.state, u_core.u_corr.u_sched.task_kind, u_core.u_refit.state, u_core.u_store.state)
   netlist built and simulated in 142 s, 5385 cycles of 40 ns
   RTL capture built and simulated in 10 s: 7750 of 8460 flops named by the RTL and compared, 710 loaded with their reset value and not compared
   chain 0: 1057 flops, shift delay 1056 cycles (measured 1056), 3272 shifted bits, 734 captured bits against the RTL, PASS
   chain 4: 1057 flops, shift delay 1056 cycles (measured 1056), 3272 shifted bits, 1052 captured bits against the RTL, PASS
   SCAN SHIFT PASS: 8 chains, shift and capture against the RTL

Before the change, the inventory only ran ``opt -full`` on the word-level
RTL. That pass merges whole registers with identical inputs, but not single
bits of wider registers, and not bits whose next-state logic is equal without
being the same cells. On the same netlist 29 of the 7,750 compared flops then
differed (chains 0, 2, 4 and 7). Each of them reads, in the RTL, a register
bit that has no flop in the netlist, and the netlist cone reads the flop it
was merged into instead. The RTL held that bit at its reset value while the
netlist used the loaded value of the survivor.

.. list-table::
   :header-rows: 1

   * - Flops that differed
     - RTL bit read
     - Merged into
   * - ``u_warp.pos0_sel_b0``, ``pos0_sel_b1``
     - ``u_warp.c1_smile_neg[0]``
     - ``c1_fy[0][7]`` (the clamp copies the sign into bit 7)
   * - ``u_corr.u_bfly.slow_dest[0][3:2]``
     - ``op_slow[3:2]``
     - ``op_fast[3:2]``
   * - ``u_corr.u_bfly.load_hit[10,11,14,15]``, ``load_high[6,7]``
     - ``load_word[1]``
     - ``op_fast[2]``
   * - ``u_corr.u_bfly.op_fast[2]``
     - ``now.element_a[2]``
     - ``tick[1]``
   * - ``u_corr.u_cmul.sum_re_q`` (8 bits), ``carry_re_q`` (3 bits)
     - ``cn_q[0]``
     - ``ci_q[0]`` (a negation keeps the low bit)
   * - ``u_corr.u_xpow.ws_addr[6:5]``
     - ``base_b_q[6:5]``
     - ``base_a_q[6:5]``
   * - ``u_corr.u_load.ws_addr[3:1]``
     - ``base_q[1]``
     - ``base_q[3]``
   * - ``u_refit.pending_shift[31]``, ``[63]``
     - ``u_corr.u_sched.shifts[31]``, ``[63]``
     - ``shifts[30]``, ``[62]``

No flop differs after the change, so the netlist captures as the RTL does on
this load. The 24 flops that differed on the final netlist of run signoff-6
(among them ``u_warp.pos0_sel_b0`` and ``u_corr.u_bfly.op_fast``) read bits
of the same kind (``c1_smile_neg`` and ``u_bfly.now`` are among the merged
bits above), but that netlist was not simulated again.

The self-test runs four faulty copies of the netlist, and each must fail on
exactly its own chain. Two break the shift (scan inputs of a chain 0 and a
chain 1 flop exchanged, one scan input of chain 5 tied to 0). Two put an
inverter in front of the functional input of a compared flop, the eleventh
compared flop of chain 3 and a flop that stands for a merged RTL bit. The
capture copy formerly exchanged the functional inputs of chain 3 positions 10
and 20, which on this netlist are stream buffer flops that are not compared,
so it could not fail.

.. code-block:: text

   self-test: inverted the functional input of u_core.u_corr.u_colsamp.ws_wdata\[29\]$_DFFE_PN0P_ (chain 3)
   chain 3: 1058 flops, shift delay 1056 cycles (measured 1056), 3272 shifted bits, 904 captured bits against the RTL, FAIL, 0 shifted bits wrong, 1 captured bits wrong
   self-test: inverted the functional input of u_core.u_warp.c1_valid$_DFF_PN0_ (chain 5), which also stands for u_core.u_store.run_valid_delay[0]
   chain 5: 1057 flops, shift delay 1056 cycles (measured 1056), 3272 shifted bits, 1043 captured bits against the RTL, FAIL, 0 shifted bits wrong, 1 captured bits wrong
   SELF-TEST PASS: swapped, broken, capture, merged copies fail on their own chains

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - chains shifted, flush and unique sequence
     - 8 of 8 (random sequence only)
     - 8 of 8
   * - flops captured and compared against the RTL (f4078c1, stitch stage)
     - 7,750 of 8,460, 29 differ
     - 7,750 of 8,460, none differ
   * - SRAMs under BIST on the final netlist with the kit's models
     - none (the bench's own model in ``gatesim``)
     - 13 of 13, both tests, good and faulty memories

Not checked
-----------

* The capture comparison leaves out 710 flops (672 of them in the stream
  buffers), and every state in which two bits that synthesis merged differ.
  A netlist that reads the wrong member of a merged group is not caught,
  because every member carries the same value.
* The merges are found by repeating the synthesis passes on the RTL, not by
  reading them from the netlist. A bit merged by synthesis but not by the
  repeated passes would show as a difference again.
* The final netlist of run signoff-6 was not simulated again with the changed
  comparison.
* The simulations are zero-delay. Neither checks timing, which the sign-off
  does with parasitics.
* The kit's SRAM models are functional only (``FUNCTIONAL``), so the BIST run
  says nothing about the access time at 7.5 ns.
