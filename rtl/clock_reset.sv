// Clock roots, reset synchronizers and the soft resets of CTRL.
// A core reset first raises hold and waits until the dispatcher and the loader
// are idle, so that no record write-back is cut in half, and then holds the
// core in reset for 16 cycles. Host and TDM resets are plain pulses of 32 and
// 64 core cycles, and test_mode replaces every domain reset by rst_n. The SPI
// crossing registers leave a core reset only at the second spi_sclk edge of
// the next transfer that starts after it.
module clock_reset (
  // clock pads
  input  logic core_clk_in,
  input  logic host_clk_in,
  input  logic tdm_clk_in,
  input  logic spi_sclk_in,
  input  logic test_clk,
  input  logic test_mode,

  input  logic rst_n,
  input  logic spi_cs_n,

  // domain clocks
  output logic core_clk,
  output logic host_clk,
  output logic tdm_clk,
  output logic spi_clk,

  // domain resets
  output logic core_rst_n,
  output logic host_rst_n,
  output logic host_crossing_rst_n,
  output logic tdm_rst_n,
  output logic tdm_crossing_rst_n,
  output logic spi_crossing_rst_n,
  output logic spi_shift_rst_n,

  // CTRL and STATUS, core clock
  input  logic core_reset_start,
  input  logic host_reset_start,
  input  logic tdm_reset_start,
  input  logic reset_cut_clear,
  output logic core_reset_busy,
  output logic host_reset_busy,
  output logic tdm_reset_busy,
  output logic reset_cut,

  // drain
  output logic hold,
  input  logic dispatcher_idle,
  input  logic loader_idle
);

  localparam int DRAIN_CYCLES = 2048;
  localparam int CORE_CYCLES = 16;
  localparam int HOST_CYCLES = 32;
  localparam int TDM_CYCLES = 64;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DRAIN,
    CORE_RESET
  } core_state_t;

  core_state_t core_state;
  logic [10:0] core_count;
  logic [4:0]  host_count;
  logic [5:0]  tdm_count;
  logic        core_hold;
  logic        host_hold;
  logic        tdm_hold;
  logic        por_n;
  logic        core_released_n;
  logic        drain_done;
  logic        drain_cut;
  logic        spi_started;
  logic        spi_armed;
  logic        spi_crossing_released;

  // clock roots
  clock_mux u_core_clk_mux (
    .func_clk(core_clk_in),
    .test_clk(test_clk),
    .select_test(test_mode),
    .clk_out(core_clk)
  );

  clock_mux u_host_clk_mux (
    .func_clk(host_clk_in),
    .test_clk(test_clk),
    .select_test(test_mode),
    .clk_out(host_clk)
  );

  clock_mux u_tdm_clk_mux (
    .func_clk(tdm_clk_in),
    .test_clk(test_clk),
    .select_test(test_mode),
    .clk_out(tdm_clk)
  );

  clock_mux u_spi_clk_mux (
    .func_clk(spi_sclk_in),
    .test_clk(test_clk),
    .select_test(test_mode),
    .clk_out(spi_clk)
  );

  // chip reset for the sequencer itself
  reset_sync u_por_sync (
    .clk(core_clk),
    .clear_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(por_n)
  );

  // core sequencer: drain, then assert
  // Idle is trusted from the third drain cycle on, so that a message taken by
  // the dispatcher in the cycle before hold rose is still seen as busy.
  assign drain_done = core_state == CORE_DRAIN && dispatcher_idle && loader_idle
                      && core_count >= 11'd2;
  assign drain_cut = core_state == CORE_DRAIN && !drain_done
                     && core_count == 11'(DRAIN_CYCLES - 1);

  always_ff @(posedge core_clk or negedge por_n) begin
    if (!por_n) begin
      core_state <= CORE_IDLE;
      core_count <= '0;
      core_hold <= 1'b0;
      hold <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          core_count <= '0;
          if (core_reset_start) begin
            core_state <= CORE_DRAIN;
            hold <= 1'b1;
          end
        end
        CORE_DRAIN: begin
          core_count <= core_count + 11'd1;
          if (drain_done || drain_cut) begin
            core_state <= CORE_RESET;
            core_count <= '0;
            core_hold <= 1'b1;
          end
        end
        default: begin
          core_count <= core_count + 11'd1;
          if (core_count == 11'(CORE_CYCLES - 1)) begin
            core_state <= CORE_IDLE;
            core_count <= '0;
            core_hold <= 1'b0;
            hold <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge por_n) begin
    if (!por_n) begin
      reset_cut <= 1'b0;
    end else if (drain_cut) begin
      reset_cut <= 1'b1;
    end else if (reset_cut_clear) begin
      reset_cut <= 1'b0;
    end
  end

  assign core_reset_busy = core_state != CORE_IDLE;

  // host and TDM pulses; a new start restarts the count
  always_ff @(posedge core_clk or negedge por_n) begin
    if (!por_n) begin
      host_hold <= 1'b0;
      host_count <= '0;
    end else if (host_reset_start) begin
      host_hold <= 1'b1;
      host_count <= '0;
    end else if (host_hold) begin
      host_count <= host_count + 5'd1;
      if (host_count == 5'(HOST_CYCLES - 1)) begin
        host_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge por_n) begin
    if (!por_n) begin
      tdm_hold <= 1'b0;
      tdm_count <= '0;
    end else if (tdm_reset_start) begin
      tdm_hold <= 1'b1;
      tdm_count <= '0;
    end else if (tdm_hold) begin
      tdm_count <= tdm_count + 6'd1;
      if (tdm_count == 6'(TDM_CYCLES - 1)) begin
        tdm_hold <= 1'b0;
      end
    end
  end

  assign host_reset_busy = host_hold;
  assign tdm_reset_busy = tdm_hold;

  // domain resets
  reset_sync u_core_sync (
    .clk(core_clk),
    .clear_n(rst_n && (test_mode || !core_hold)),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(core_released_n)
  );

  // core_hold may start high in a two-state simulation. The core
  // synchronizer then sees no falling clear and keeps its random start until
  // the first core clock edge, which the core's registers read as released.
  // por_n, cleared by rst_n alone, holds the core from the fall of rst_n. In
  // silicon rst_n clears both synchronizers, so the gate changes nothing.
  assign core_rst_n = core_released_n && por_n;

  reset_sync u_host_crossing_sync (
    .clk(core_clk),
    .clear_n(rst_n && (test_mode || !(core_hold || host_hold))),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(host_crossing_rst_n)
  );

  // The FIFO's write side leaves reset only after its read side has, so the
  // host never sees host_ready while half of the FIFO is still in reset.
  reset_sync u_host_sync (
    .clk(host_clk),
    .clear_n(host_crossing_rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(host_rst_n)
  );

  reset_sync u_tdm_sync (
    .clk(tdm_clk),
    .clear_n(rst_n && (test_mode || !tdm_hold)),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(tdm_rst_n)
  );

  reset_sync u_tdm_crossing_sync (
    .clk(core_clk),
    .clear_n(rst_n && (test_mode || !(core_hold || tdm_hold))),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(tdm_crossing_rst_n)
  );

  // spi_sclk stops between transfers, so the shift logic has no synchronizer.
  // It is held while spi_cs_n is high.
  assign spi_shift_rst_n = test_mode ? rst_n : (rst_n && !spi_cs_n);

  // SPI crossing reset
  // The core reset clears both flops at once, and spi_armed can only take a 1
  // at the first rising edge of a transfer, so the crossing registers are
  // released by spi_clk at the second edge and never between two edges of a
  // running transfer. A core release that meets that first edge can leave
  // spi_armed metastable, and spi_crossing_released samples it a period later.
  always_ff @(posedge spi_clk or negedge spi_shift_rst_n) begin
    if (!spi_shift_rst_n) begin
      spi_started <= 1'b0;
    end else begin
      spi_started <= 1'b1;
    end
  end

  always_ff @(posedge spi_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spi_armed <= 1'b0;
      spi_crossing_released <= 1'b0;
    end else begin
      spi_armed <= !spi_started;
      spi_crossing_released <= spi_crossing_released || spi_armed;
    end
  end

  assign spi_crossing_rst_n = test_mode ? rst_n : spi_crossing_released;

endmodule
