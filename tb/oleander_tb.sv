// Chip testbench: plays tests/cases/<test>.hex and checks the highways against <test>_highways.hex
`timescale 1ns/1ps

module oleander_tb;

  localparam int PROGRAM_LINES = 32768;
  localparam int REPORTS = 40;

  // opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WATCHDOG = 8'h01;
  localparam logic [7:0] OP_TDM_START = 8'h02;
  localparam logic [7:0] OP_RST_N = 8'h03;
  localparam logic [7:0] OP_WAIT_NS = 8'h04;
  localparam logic [7:0] OP_WAIT_CORE = 8'h05;
  localparam logic [7:0] OP_WAIT_EDGE = 8'h06;
  localparam logic [7:0] OP_TEST_MODE = 8'h07;
  localparam logic [7:0] OP_TDM_BURST = 8'h08;
  localparam logic [7:0] OP_HOST_FRAME = 8'h10;
  localparam logic [7:0] OP_HOST_RECORD = 8'h11;
  localparam logic [7:0] OP_HOST_BYTES = 8'h12;
  localparam logic [7:0] OP_HOST_SYNC = 8'h13;
  localparam logic [7:0] OP_HOST_WAIT_LEFT = 8'h14;
  localparam logic [7:0] OP_HOST_WAIT_READY = 8'h15;
  localparam logic [7:0] OP_HOST_IDLE = 8'h16;
  localparam logic [7:0] OP_SPI_WRITE = 8'h20;
  localparam logic [7:0] OP_SPI_READ = 8'h21;
  localparam logic [7:0] OP_SPI_READ_EITHER = 8'h22;
  localparam logic [7:0] OP_SPI_RAW = 8'h23;
  localparam logic [7:0] OP_RECORD_READ = 8'h24;
  localparam logic [7:0] OP_ALTERNATIVE = 8'h25;
  localparam logic [7:0] OP_GROUP_BEGIN = 8'h26;
  localparam logic [7:0] OP_GROUP_END = 8'h27;
  localparam logic [7:0] OP_FRAMES_MARK = 8'h28;
  localparam logic [7:0] OP_FIGURE_RATE = 8'h29;
  localparam logic [7:0] OP_READ_LANES = 8'h2A;
  localparam logic [7:0] OP_LATENCY_REPORT = 8'h2B;
  localparam logic [7:0] OP_STREAM_CHECK = 8'h2C;
  localparam logic [7:0] OP_SPI_ACROSS = 8'h2D;
  localparam logic [7:0] OP_EXPECT_IRQ = 8'h30;
  localparam logic [7:0] OP_NOTE = 8'h31;
  localparam logic [7:0] OP_FIGURE_TIME = 8'h32;

  // pins
  logic       core_clk;
  logic       host_clk;
  logic [7:0] host_data;
  logic       host_start;
  logic       host_valid;
  logic       host_ready;
  logic       tdm_clk;
  logic       tdm_fsync;
  logic [3:0] tdm_hwy;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       rst_n;
  logic       irq;
  logic       test_clk;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  oleander dut (
    .core_clk   (core_clk),
    .host_clk   (host_clk),
    .host_data  (host_data),
    .host_start (host_start),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .tdm_clk    (tdm_clk),
    .tdm_fsync  (tdm_fsync),
    .tdm_hwy    (tdm_hwy),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .irq        (irq),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int     host_errors;
  int     spi_errors;
  int     highway_errors;
  int     frames_checked;
  longint tdm_edges;

  // In test mode every domain runs on test_clk, and so do the bench's masters.
  logic   test_run;
  logic   bench_core_clk;
  logic   host_bus_clk;
  logic   highway_clk;

  assign bench_core_clk = test_run ? test_clk : core_clk;
  assign host_bus_clk = test_run ? test_clk : host_clk;
  assign highway_clk = test_run ? test_clk : tdm_clk;

  host_driver u_host (
    .host_clk   (host_bus_clk),
    .rst_n      (rst_n),
    .host_data  (host_data),
    .host_start (host_start),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .errors     (host_errors)
  );

  spi_master u_spi (
    .rst_n      (rst_n),
    .sample_clk (bench_core_clk),
    .stream_clk (test_clk),
    .host_ready (host_ready),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .errors     (spi_errors)
  );

  highway_checker u_highways (
    .tdm_clk        (highway_clk),
    .rst_n          (rst_n),
    .tdm_hwy        (tdm_hwy),
    .tdm_fsync      (tdm_fsync),
    .errors         (highway_errors),
    .frames_checked (frames_checked),
    .edges          (tdm_edges)
  );

  // clocks
  real    core_period;
  longint core_cycles;
  logic   core_tick;
  logic   host_tick;
  logic   tdm_tick;
  logic   test_tick;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 9.765625;
    end
    core_tick = 1'b0;
    host_tick = 1'b0;
    tdm_tick = 1'b0;
    test_tick = 1'b0;
    test_run = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    core_cycles = 0;
    forever #(core_period / 2.0) core_tick = ~core_tick;
  end

  // rst_n falls 1 ps after the start, before any clock edge. A two-state
  // simulation starts from random values with no edge, so a reset that is
  // low from time 0 would act only at each register's first clock edge.
  initial begin
    rst_n = 1'b1;
    #0.001;
    rst_n = 1'b0;
  end

  always #20.0 host_tick = ~host_tick;
  always #61.03515625 tdm_tick = ~tdm_tick;

  // test_clk at 40 ns, only in a test-mode run
  initial begin
    wait (test_run);
    forever #20.0 test_tick = ~test_tick;
  end

  assign core_clk = core_tick && !test_run;
  assign host_clk = host_tick && !test_run;
  assign tdm_clk = tdm_tick && !test_run;
  assign test_clk = test_tick;

  always @(posedge bench_core_clk) core_cycles <= core_cycles + 1;

  // checks and reports
  int      errors;
  int      line;
  string   test;
  longint  watchdog_us;

  task automatic fail(input string message);
    if (errors < REPORTS) begin
      $display("BENCH FAIL %0t, program line %0d: %s", $realtime, line, message);
    end
    errors++;
  endtask

  function automatic int total_errors();
    return errors + host_errors + spi_errors + highway_errors;
  endfunction

  task automatic finish_run(input int minimum_frames);
    if (frames_checked < minimum_frames) begin
      fail($sformatf("only %0d highway frames were checked, %0d expected", frames_checked, minimum_frames));
    end
    $display("highway frames checked: %0d", frames_checked);
    $display("core cycles: %0d", core_cycles);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
    end
    $finish;
    forever #1000;
  endtask

  // SPI access
  task automatic spi_read(input logic [7:0] command, input logic [7:0] address, input int count,
                          output logic [63:0] data);
    logic [127:0] tx;
    logic [127:0] rx;
    tx = '0;
    tx[8 * (count + 3) - 1 -: 8] = command;
    tx[8 * (count + 2) - 1 -: 8] = address;
    u_spi.transfer(count + 3, tx, rx);
    data = rx[63:0];
    if (rx[8 * count +: 8] !== 8'h0) begin
      fail($sformatf("spi_miso not low during the turnaround byte: %h", rx[8 * count +: 8]));
    end
  endtask

  task automatic spi_write(input logic [7:0] address, input int count, input logic [63:0] data);
    logic [127:0] tx;
    logic [127:0] rx;
    tx = {64'h0, data};
    tx[8 * (count + 2) - 1 -: 8] = 8'h40;
    tx[8 * (count + 1) - 1 -: 8] = address;
    u_spi.transfer(count + 2, tx, rx);
  endtask

  // program
  logic [95:0] program_lines [PROGRAM_LINES];

  initial begin
    string    path;
    int       lanes;
    longint   mark_cycles [2];
    longint   mark_stalls [2];
    int       mark_frames [2];
    logic     group_open;
    logic [15:0] group_hits;

    $timeformat(-9, 1, " ns", 12);
    errors = 0;
    line = 0;
    lanes = 0;
    watchdog_us = 0;
    mark_cycles[0] = 0;
    mark_cycles[1] = 0;
    mark_frames[0] = 0;
    mark_frames[1] = 0;
    mark_stalls[0] = 0;
    mark_stalls[1] = 0;
    group_open = 1'b0;
    group_hits = '0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    for (int index = 0; index < PROGRAM_LINES; index++) begin
      program_lines[index] = {8'hFF, 88'h0};
    end
    path = {"tests/cases/", test, ".hex"};
    $readmemh(path, program_lines);
    u_highways.load({"tests/cases/", test, "_highways.hex"});
    $display("run %s, core_clk period %0.6f ns", test, core_period);

    // watchdog
    fork
      begin
        #(20.0e6);
        fail("watchdog: the program did not end by 20 ms");
        finish_run(0);
      end
    join_none

    forever begin
      logic [7:0]  op;
      logic [23:0] argument;
      logic [63:0] data;
      logic [63:0] value;

      {op, argument, data} = program_lines[line];

      case (op)
        OP_END: begin
          finish_run(int'(argument));
        end

        OP_WATCHDOG: begin
          watchdog_us = data;
          fork
            begin
              #(real'(watchdog_us) * 1000.0);
              fail($sformatf("watchdog: the run passed %0d us", watchdog_us));
              finish_run(0);
            end
          join_none
        end

        OP_TDM_START: begin
          u_highways.start(longint'(data));
        end

        // In test mode rst_n rises just after a falling edge of test_clk,
        // and the SPI stream {command, address} = data[15:0] starts with it.
        OP_RST_N: begin
          if (test_run && argument[0]) begin
            @(negedge test_clk);
            #5;
            rst_n = 1'b1;
            u_spi.stream(data[15:8], data[7:0]);
          end else begin
            rst_n = argument[0];
          end
        end

        OP_TEST_MODE: begin
          test_mode = 1'b1;
          test_run = 1'b1;
          $display("test mode: test_mode high, scan_en low, every clock from test_clk");
        end

        OP_TDM_BURST: begin
          u_highways.burst(int'(argument), int'(data));
        end

        OP_WAIT_NS: begin
          #(real'(data));
        end

        OP_WAIT_CORE: begin
          repeat (int'(data)) @(posedge bench_core_clk);
        end

        OP_WAIT_EDGE: begin
          wait (tdm_edges >= longint'(data));
        end

        OP_HOST_FRAME: begin
          u_host.push(1'b1, 1'b1, 4'd8, {8'h10 | 8'(argument[8]), argument[7:0], data[47:0]});
        end

        OP_HOST_RECORD: begin
          u_host.push(1'b0, 1'b1, 4'd3, {40'h0, 8'h20 | 8'(argument[12]), argument[11:4], 4'h0, argument[3:0]});
          u_host.push(1'b1, 1'b0, 4'd8, data);
        end

        OP_HOST_BYTES: begin
          u_host.push(argument[9], argument[8], argument[3:0], data);
        end

        OP_HOST_SYNC: begin
          automatic realtime deadline = $realtime + real'(data);
          while (u_host.busy() && $realtime < deadline) begin
            @(posedge host_bus_clk);
          end
          if (u_host.busy()) begin
            fail("host bus did not drain in time");
          end
        end

        OP_HOST_WAIT_LEFT: begin
          automatic realtime deadline = $realtime + real'(data);
          while (u_host.messages_waiting > int'(argument) && $realtime < deadline) begin
            @(posedge host_bus_clk);
          end
          if (u_host.messages_waiting > int'(argument)) begin
            fail($sformatf("host still had %0d messages to send", u_host.messages_waiting));
          end
        end

        OP_HOST_WAIT_READY: begin
          automatic realtime deadline = $realtime + real'(data);
          do begin
            @(posedge host_bus_clk);
          end while (host_ready !== argument[0] && $realtime < deadline);
          if (host_ready !== argument[0]) begin
            fail($sformatf("host_ready did not go %0d", argument[0]));
          end
        end

        OP_HOST_IDLE: begin
          u_host.push(1'b0, 1'b0, 4'd0, data);
        end

        OP_SPI_WRITE: begin
          spi_write(argument[7:0], int'(argument[11:8]), data);
        end

        OP_SPI_READ: begin
          automatic int count = int'(argument[11:8]);
          spi_read(8'h80, argument[7:0], count, value);
          if ((value[31:0] & data[63:32]) !== (data[31:0] & data[63:32])) begin
            fail($sformatf("register %h read %h, expected %h under mask %h",
                           argument[7:0], value[31:0], data[31:0], data[63:32]));
          end
        end

        // one byte, data[15:8] or data[7:0], or up to four, data[63:32] or data[31:0]
        OP_SPI_READ_EITHER: begin
          automatic int count = argument[11:8] > 1 ? int'(argument[11:8]) : 1;
          automatic logic [31:0] mask = 32'hFFFF_FFFF >> (32 - 8 * count);
          automatic logic [31:0] first = count == 1 ? 32'(data[15:8]) : data[63:32];
          automatic logic [31:0] second = count == 1 ? 32'(data[7:0]) : data[31:0];
          spi_read(8'h80, argument[7:0], count, value);
          if ((value[31:0] & mask) !== first && (value[31:0] & mask) !== second) begin
            fail($sformatf("register %h read %h, expected %h or %h", argument[7:0], value[31:0] & mask, first, second));
          end
        end

        OP_SPI_RAW: begin
          logic [127:0] tx;
          logic [127:0] rx;
          tx = {64'h0, data};
          u_spi.transfer(int'(argument[3:0]), tx, rx);
          rx[8 * int'(argument[3:0]) - 1 -: 8] = 8'h0;
          if (rx !== '0) begin
            fail($sformatf("command %h read %h, expected zeros", data[8 * int'(argument[3:0]) - 1 -: 8], rx));
          end
        end

        OP_RECORD_READ: begin
          automatic int alternatives = int'(argument[11:4]);
          logic [15:0] hits;
          logic [63:0] options [16];
          options[0] = data;
          for (int index = 1; index < alternatives; index++) begin
            options[index] = program_lines[line + index][63:0];
            if (program_lines[line + index][95:88] != OP_ALTERNATIVE) begin
              fail("record read without its alternatives");
            end
          end
          spi_read(8'hC0, {4'h0, argument[3:0]}, 8, value);
          hits = '0;
          for (int index = 0; index < alternatives; index++) begin
            hits[index] = value === options[index];
          end
          if (hits == '0) begin
            fail($sformatf("record word %0d read %h, expected %h%s", argument[3:0], value, options[0],
                           alternatives > 1 ? $sformatf(" or one of %0d others", alternatives - 1) : ""));
          end
          if (argument[12]) begin
            group_hits &= hits;
          end
          line += alternatives - 1;
        end

        OP_GROUP_BEGIN: begin
          group_open = 1'b1;
          group_hits = '1;
        end

        OP_GROUP_END: begin
          if (group_open && group_hits == '0) begin
            fail("record words read back do not all come from one state of the record");
          end
          group_open = 1'b0;
        end

        OP_FRAMES_MARK: begin
          spi_read(8'h80, 8'h08, 2, value);
          mark_frames[argument[0]] = int'(value[15:0]);
          mark_cycles[argument[0]] = core_cycles;
          mark_stalls[argument[0]] = u_host.stalls;
          $display("frames decided %0d at core cycle %0d", value[15:0], core_cycles);
        end

        OP_FIGURE_RATE: begin
          automatic int frames = (mark_frames[1] - mark_frames[0]) & 16'hFFFF;
          automatic longint cycles = mark_cycles[1] - mark_cycles[0];
          automatic longint stalls = mark_stalls[1] - mark_stalls[0];
          $display("host held back for %0d host_clk cycles between the marks", stalls);
          if (stalls == 0) begin
            fail("host_ready never held the host back between the marks");
          end
          if (frames == 0 || lanes == 0) begin
            fail("no frames decided between the marks, or LANES unknown");
          end else begin
            $display("%0d frames decided in %0d core cycles by %0d lanes", frames, cycles, lanes);
            $display("FIGURE lane_frame_cycles %0.1f", real'(lanes) * real'(cycles) / real'(frames));
          end
        end

        OP_READ_LANES: begin
          spi_read(8'h80, 8'h01, 1, value);
          lanes = int'(value[3:0]);
          $display("CONFIG reads %h, LANES = %0d", value[7:0], lanes);
          if (lanes < 4 || lanes > 6) begin
            fail($sformatf("CONFIG gives LANES = %0d", lanes));
          end
        end

        OP_LATENCY_REPORT: begin
          automatic int largest = 0;
          for (int lane = 0; lane < lanes; lane++) begin
            spi_read(8'h80, 8'(8'h20 + 8 * lane), 8, value);
            for (int bank = 0; bank < 8; bank++) begin
              automatic int latency = int'(value[8 * (7 - bank) +: 4]);
              $display("read latency lane %0d bank %0d: %0d cycles", lane, bank, latency);
              if (latency > largest) begin
                largest = latency;
              end
              if (latency != int'(data)) begin
                fail($sformatf("lane %0d bank %0d latency is %0d, expected %0d", lane, bank, latency, data));
              end
            end
          end
          $display("FIGURE bank_read_latency_cycles %0d", largest);
        end

        // Up to four consecutive registers from one sweep of the stream,
        // byte k expected in data[31 - 8k -: 8] under mask data[63 - 8k -: 8].
        OP_STREAM_CHECK: begin
          automatic longint after = u_spi.stream_mark();
          automatic realtime deadline = $realtime + 200.0e3;
          for (int index = 0; index < int'(argument[11:8]); index++) begin
            automatic logic [7:0] register = argument[7:0] + 8'(index);
            automatic logic [7:0] expected = data[31 - 8 * index -: 8];
            automatic logic [7:0] mask = data[63 - 8 * index -: 8];
            logic [7:0] register_value;
            logic       found;
            u_spi.stream_read(register, after, deadline, register_value, found);
            if (!found) begin
              fail($sformatf("the SPI stream did not read register %h within 200 us", register));
            end else if ((register_value & mask) !== (expected & mask)) begin
              fail($sformatf("register %h read %h in the stream, expected %h under mask %h",
                             register, register_value, expected, mask));
            end
          end
        end

        // A transfer placed against a core reset. The next line gives what
        // it must read, right-aligned, and whether zeros in every bit may
        // stand in for that (a transfer that starts within a core cycle of
        // the release is served or ignored whole).
        OP_SPI_ACROSS: begin
          automatic int count = int'(argument[3:0]);
          automatic int pause_bit = int'(argument[11:4]);
          automatic realtime resume = real'(argument[23:12]);
          automatic logic [63:0] expected = program_lines[line + 1][63:0];
          automatic logic either = program_lines[line + 1][64];
          logic [127:0] rx;
          realtime      fall_time;
          logic         late;
          logic         missing;
          if (program_lines[line + 1][95:88] != OP_ALTERNATIVE) begin
            fail("transfer across a core reset without its expected answer");
          end
          u_spi.transfer_across(count, {64'h0, data}, pause_bit, resume, 25.0e3, rx, fall_time, late, missing);
          if (late) begin
            fail($sformatf("host_ready fell before the transfer reached bit %0d", pause_bit));
          end else if (missing) begin
            fail("host_ready did not fall within 25 us of the transfer's start");
          end else begin
            $display("%0t: transfer %h, host_ready fell at %0t, %s %0d ns later, read %h",
                     $realtime, data, fall_time,
                     pause_bit == u_spi.SELECT_LATE ? "spi_cs_n fell" : $sformatf("bit %0d rose", pause_bit),
                     argument[23:12], rx[63:0]);
          end
          if (rx[63:0] !== expected && !(either && rx[63:0] === '0)) begin
            fail($sformatf("transfer %h across a core reset read %h, expected %h%s", data, rx[63:0], expected,
                           either ? " or zeros" : ""));
          end
          line++;
        end

        OP_EXPECT_IRQ: begin
          if (irq !== argument[0]) begin
            fail($sformatf("irq is %b, expected %b", irq, argument[0]));
          end
        end

        OP_NOTE: begin
          $display("%0t: step %0d", $realtime, argument);
        end

        OP_FIGURE_TIME: begin
          $display("FIGURE %0s %0d", argument[0] ? "traffic_end_ns" : "traffic_start_ns", longint'($realtime));
        end

        default: begin
          fail($sformatf("unknown opcode %h; is %s present and complete?", op, path));
          finish_run(0);
        end
      endcase
      line++;
    end
  end

endmodule
