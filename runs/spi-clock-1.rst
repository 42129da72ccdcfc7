SPI arming clock: the flow's constraints at the tree stage
===========================================================

The SPI registers now stay in reset from ``rst_n`` until the falling
``spi_cs_n`` that starts the next transfer. The register ``spi_armed`` in
``brf_clkrst`` holds that state and is clocked by the falling ``spi_cs_n``
through the test clock multiplexer ``u_spi_select_mux``, so the constraints
gained a clock ``spi_cs_n``. Three attempts of ``make signoff JOBS=12`` in a
fresh clone (run signoff-16, commits 579a4b0, 8407b1e and 77c5de7) were
stopped at the tree stage or global route, because the flow's own SDC
misread the new clock. The sign-off modes were read on the same databases
(``func``, tree stage).

First attempt: clock on the port
--------------------------------

With the clock created on the ``spi_cs_n`` port, the tree stage read:

.. code-block:: text

   scene check group worst_ns tns_ns failing
   slow   max  clk           -6.623     -7.589      5
   slow   max  spi_cs_n     -10.888    -10.888      1
   slow   max  all          -12.238   -562.710

The -12.2 ns was recovery from the ``spi_cs_n`` clock into the SPI clears of
registers clocked by ``clk`` through their test multiplexers. That path
exists only in the flow's SDC, which leaves ``test_mode`` free: in
``test_mode`` the clears follow ``rst_n``. The hold repair had also strung 40
delay cells (26 ns) on ``spi_armed``'s scan input against the clock's 16 ns
source latency, which made the -6.6 and -10.9 ns of setup. The flow's SDC now
takes no path from ``spi_cs_n`` to the other clocks and captures nothing on
``spi_cs_n`` (``spi_armed`` captures a constant, and its scan input shifts on
``clk``).

Second attempt: the clock propagated into the clears
----------------------------------------------------

The tree stage then read -7.8 ns in ``sens_clk`` (another chain of delay
cells, on ``spi_armed``'s scan link into the receiver FIFO) and -1.32 ns of
recovery into ``spi_miso``'s clear. That path ran through a ``sg13g2_nand2_1``
driving 0.474 pF with a 4.37 ns edge. A clock created on the port propagates
through the clear logic, so the repairs took those nets for clock nets and
left them unbuffered. The clock now starts at the multiplexer's output
(``u_core.u_clkrst.u_spi_select_mux.u_mux/X``), with a source latency of 0 to
20 ns (the 16 ns input delay and 4 ns for pad, inverter and multiplexer), so
``spi_cs_n`` stays data on its way to the clears. Its rising edge is the
falling ``spi_cs_n``, at 40 ns in ``spi_sclk``'s period.

Third attempt
-------------

.. code-block:: text

   scene check group worst_ns tns_ns failing
   slow   max  clk            0.030      0.000      0
   slow   max  sens_clk       1.022      0.000      0
   slow   max  spi_sclk      16.220      0.000      0
   slow   max  all           -0.470     -4.820
   slow   min  all            0.140      0.000

The -0.470 ns is recovery from the core reset synchronizer into
``u_clkrst.out_clk`` and the coefficient collar's read register, which the
global-route stage's repair takes up. In ``func``, with the clock on the
multiplexer, ``spi_armed`` releases the SPI registers with +13.4 ns of
recovery against ``spi_sclk`` at slow on the second attempt's tree-stage
database, and the removal of ``spi_miso``'s clear against the falling
``spi_sclk`` reads +0.004 ns at slow there (+1.051 ns at slow and +0.548 ns
at fast on the first attempt's database).
``signoff run --early`` passes on the placed database of the third attempt.
The run was stopped at global route when the band store's ring was merged,
and run signoff-17 lays out the whole RTL from synthesis.
