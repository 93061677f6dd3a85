// SPI mode 0 master at 10 MHz
`timescale 1ns/1ps

module spi_master (
  input  logic rst_n,
  input  logic sample_clk,
  input  logic stream_clk,
  input  logic host_ready,
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso,
  output int   errors
);

  localparam realtime HALF = 50.0;

  realtime deselect_time;
  logic    armed;

  // host_ready falls when a core reset is asserted, after its drain
  realtime ready_fall_time;
  longint  ready_falls;

  // test-mode stream
  logic [7:0] stream_value [256];
  longint     stream_number [256];
  longint     stream_bytes;
  int         stream_generation;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    errors = 0;
    armed = 1'b0;
    deselect_time = 0.0;
    ready_fall_time = 0.0;
    ready_falls = 0;
    stream_bytes = 0;
    stream_generation = 0;
    for (int address = 0; address < 256; address++) begin
      stream_number[address] = -1;
    end
  end

  // Bytes go out from tx[8 * count - 1] down, and rx is filled the same way.
  task automatic transfer(input int count, input logic [127:0] tx, output logic [127:0] rx);
    rx = '0;
    spi_cs_n = 1'b0;
    spi_mosi = tx[8 * count - 1];
    #(HALF);
    for (int bit_index = 8 * count - 1; bit_index >= 0; bit_index--) begin
      spi_sclk = 1'b1;
      rx[bit_index] = spi_miso;
      #(HALF);
      spi_sclk = 1'b0;
      #10;
      if (bit_index > 0) begin
        spi_mosi = tx[bit_index - 1];
      end
      #(HALF - 10.0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    deselect_time = $realtime;
    #(2.0 * HALF);
  endtask

  always @(negedge host_ready) begin
    ready_fall_time = $realtime;
    ready_falls++;
  end

  localparam int SELECT_LATE = 255;

  // A transfer placed against a core reset. It clocks pause_bit bits, holds
  // spi_sclk low until host_ready falls and gives the next rising edge
  // resume_ns after that fall. With pause_bit = SELECT_LATE the whole
  // transfer, spi_cs_n included, starts resume_ns after the fall. late is set
  // when host_ready was already low at the pause, and missing when it did not
  // fall within timeout_ns.
  task automatic transfer_across(input int count, input logic [127:0] tx, input int pause_bit,
                                 input realtime resume_ns, input realtime timeout_ns,
                                 output logic [127:0] rx, output realtime fall_time,
                                 output logic late, output logic missing);
    automatic longint falls_before = ready_falls;
    automatic int bits_done = 0;
    rx = '0;
    late = 1'b0;
    missing = 1'b0;
    fall_time = 0.0;

    if (pause_bit == SELECT_LATE) begin
      wait_for_fall(falls_before, resume_ns, timeout_ns, fall_time, late, missing);
      transfer(count, tx, rx);
      return;
    end

    spi_cs_n = 1'b0;
    spi_mosi = tx[8 * count - 1];
    #(HALF);
    for (int bit_index = 8 * count - 1; bit_index >= 0; bit_index--) begin
      if (bits_done == pause_bit) begin
        wait_for_fall(falls_before, resume_ns, timeout_ns, fall_time, late, missing);
      end
      spi_sclk = 1'b1;
      rx[bit_index] = spi_miso;
      #(HALF);
      spi_sclk = 1'b0;
      #10;
      if (bit_index > 0) begin
        spi_mosi = tx[bit_index - 1];
      end
      #(HALF - 10.0);
      bits_done++;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    deselect_time = $realtime;
    #(2.0 * HALF);
  endtask

  task automatic wait_for_fall(input longint falls_before, input realtime resume_ns, input realtime timeout_ns,
                               output realtime fall_time, output logic late, output logic missing);
    automatic realtime deadline = $realtime + timeout_ns;
    late = ready_falls != falls_before || host_ready !== 1'b1;
    missing = 1'b0;

    // The fall's own time is kept above, so the poll step costs no precision.
    while (ready_falls == falls_before && $realtime < deadline) begin
      #1;
    end
    if (ready_falls == falls_before) begin
      missing = 1'b1;
      fall_time = $realtime;
      return;
    end
    fall_time = ready_fall_time;
    if (fall_time + resume_ns > $realtime) begin
      #(fall_time + resume_ns - $realtime);
    end
  endtask

  // In test mode the slave runs on test_clk from the release of rst_n and
  // spi_cs_n does not hold it, so one register read runs on until the next
  // release and sweeps all 256 addresses every 2,048 bits. Call this just
  // after a falling edge of stream_clk on which rst_n was released. A new
  // stream ends the one before, whose transfer the slave has lost.
  task automatic stream(input logic [7:0] command, input logic [7:0] address);
    stream_generation++;
    stream_bytes = 0;
    for (int register = 0; register < 256; register++) begin
      stream_number[register] = -1;
    end
    fork
      begin
        automatic int generation = stream_generation;
        logic [15:0] head;
        logic [7:0]  received;
        longint      bit_number;
        head = {command, address};
        received = '0;
        bit_number = 0;
        spi_cs_n = 1'b0;
        spi_mosi = head[15];
        while (generation == stream_generation) begin
          @(posedge stream_clk);
          if (generation != stream_generation) begin
            break;
          end
          if (bit_number >= 24) begin
            received = {received[6:0], spi_miso};
            if (bit_number % 8 == 7) begin
              automatic longint number = (bit_number - 24) / 8;
              automatic logic [7:0] register = address + 8'(number);
              stream_value[register] = received;
              stream_number[register] = number;
              stream_bytes = number + 1;
            end
          end
          bit_number++;
          @(negedge stream_clk);
          #5;
          if (generation == stream_generation) begin
            spi_mosi = bit_number < 16 ? head[15 - bit_number] : 1'b0;
          end
        end
      end
    join_none
  endtask

  // Byte n of the stream is fetched during byte n - 1, so byte stream_bytes + 1
  // may be fetched already and the first that is surely fetched later is
  // stream_bytes + 2.
  function automatic longint stream_mark();
    return stream_bytes + 2;
  endfunction

  task automatic stream_read(input logic [7:0] register, input longint after, input realtime deadline,
                             output logic [7:0] value, output logic found);
    while (stream_number[register] < after && $realtime < deadline) begin
      @(posedge stream_clk);
    end
    found = stream_number[register] >= after;
    value = stream_value[register];
  endtask

  // The slave's registers on spi_sclk may start with their resets already
  // low, so in a two-state simulation they take the first reset only at a
  // clock edge. One pulse with spi_cs_n high, as on a shared bus, gives them
  // that edge.
  initial begin
    wait (rst_n === 1'b0);
    #(HALF);
    spi_sclk = 1'b1;
    #(HALF);
    spi_sclk = 1'b0;
  end

  always @(negedge rst_n) armed = 1'b1;

  // MISO must be low while the chip is not selected
  always @(posedge sample_clk) begin
    if (armed && rst_n && spi_cs_n && $realtime > deselect_time + 20.0 && spi_miso !== 1'b0) begin
      errors++;
      $display("BENCH FAIL %0t: spi_miso is %b while spi_cs_n is high", $realtime, spi_miso);
    end
  end

endmodule
