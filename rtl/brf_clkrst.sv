module brf_clkrst (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic sens_clk_pad,
  input  logic spi_sclk_pad,
  input  logic spi_cs_n,

  input  logic rx_reset,
  input  logic pipe_reset,

  output logic sens_clk,
  output logic spi_sclk,
  output logic clk_div2,
  output logic div2_phase,
  output logic out_clk,

  output logic core_rst_n,
  output logic pipe_rst_n,
  output logic rx_rst_n,
  output logic sens_rst_n,
  output logic spi_rst_n,
  output logic spi_clear_n
);

  logic core_rst_sync_n;
  logic pipe_run;
  logic rx_run;
  logic sens_sync_clear_n;
  logic sens_rst_sync_n;
  logic div_q;
  logic phase_q;
  logic div2_buffered;
  logic clk_inverted;
  logic out_clk_source;
  logic out_clk_reg;
  logic spi_select;
  logic spi_select_clock;
  logic spi_armed;

  // test clock selection
  brf_clkmux u_sens_clk_mux (
    .clk_func(sens_clk_pad),
    .clk_test(clk),
    .select_test(test_mode),
    .clk_out(sens_clk)
  );

  brf_clkmux u_spi_sclk_mux (
    .clk_func(spi_sclk_pad),
    .clk_test(clk),
    .select_test(test_mode),
    .clk_out(spi_sclk)
  );

  // core reset
  brf_sync u_core_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_rst_sync_n)
  );

  assign core_rst_n = test_mode ? rst_n : core_rst_sync_n;

  // partial resets from CTRL
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pipe_run <= 1'b0;
      rx_run <= 1'b0;
    end else begin
      pipe_run <= !pipe_reset;
      rx_run <= !rx_reset;
    end
  end

  assign pipe_rst_n = test_mode ? rst_n : pipe_run;
  assign rx_rst_n = test_mode ? rst_n : rx_run;

  // sensor reset
  // the synchronizer is cleared by the pad or by rx_run and released on sens_clk
  // in test_mode its clear comes from the pad alone, because rx_run is a scan register
  assign sens_sync_clear_n = test_mode ? rst_n : (rst_n & rx_run);

  brf_sync u_sens_rst_sync (
    .clk(sens_clk),
    .rst_n(sens_sync_clear_n),
    .d(1'b1),
    .q(sens_rst_sync_n)
  );

  assign sens_rst_n = test_mode ? rst_n : sens_rst_sync_n;

  // spi resets
  // the SPI registers stay in reset from rst_n to the falling spi_cs_n that starts the next transfer,
  // so a transfer cut by rst_n is ignored to its end and the release never meets a running spi_sclk
  assign spi_select = !spi_cs_n;

  brf_clkmux u_spi_select_mux (
    .clk_func(spi_select),
    .clk_test(clk),
    .select_test(test_mode),
    .clk_out(spi_select_clock)
  );

  always_ff @(posedge spi_select_clock or negedge rst_n) begin
    if (!rst_n) begin
      spi_armed <= 1'b0;
    end else begin
      spi_armed <= 1'b1;
    end
  end

  assign spi_rst_n = test_mode ? rst_n : spi_armed;
  assign spi_clear_n = test_mode ? rst_n : (spi_armed & !spi_cs_n);

  // clock divider
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      div_q <= 1'b0;
      phase_q <= 1'b1;
    end else begin
      div_q <= !div_q;
      phase_q <= div_q;
    end
  end

  assign div2_phase = phase_q;

  // clk_div2 is generated on this buffer's output
  (* keep *)
  sg13g2_buf_4 u_div2_buf (
    .A(div_q),
    .X(div2_buffered)
  );

  brf_clkmux u_div2_mux (
    .clk_func(div2_buffered),
    .clk_test(clk),
    .select_test(test_mode),
    .clk_out(clk_div2)
  );

  // forwarded clock
  // sampling the inverted divider on the falling clk edge makes out_clk rise
  // 11.25 ns after the clk edge that launches the clk_div2 data
  (* keep *)
  sg13g2_inv_2 u_out_clk_inv (
    .A(clk),
    .Y(clk_inverted)
  );

  brf_clkmux u_out_clk_mux (
    .clk_func(clk_inverted),
    .clk_test(clk),
    .select_test(test_mode),
    .clk_out(out_clk_source)
  );

  always_ff @(posedge out_clk_source or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_clk_reg <= 1'b0;
    end else begin
      out_clk_reg <= !div_q;
    end
  end

  assign out_clk = out_clk_reg;

endmodule
