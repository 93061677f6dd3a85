ECO 1 of release 1.2: STATUS bit 6 (FILL_END) and CTRL bit 6 (FILL_IRQ_EN), with the
model and the testbench. make eco1-copy applies it to build/eco1/src with patch -p1.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -88,7 +88,10 @@
       "+test=errors",
       "+test=testmode",
       "+test=fill",
-      "+test=spi_reset"
+      "+test=spi_reset",
+      "+test=fill_irq",
+      "+test=fill_race",
+      "+test=fill_resets"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/model/oleander_model.py b/model/oleander_model.py
--- a/model/oleander_model.py
+++ b/model/oleander_model.py
@@ -376,22 +376,104 @@
 
 # chip
 
+# STATUS and CTRL bits
+STATUS_BITS = {"range": 0x01, "underrun": 0x02, "overrun": 0x04, "host_err": 0x08,
+               "reset_cut": 0x10, "fill_done": 0x20, "fill_end": 0x40}
+CTRL_FILL_IRQ_EN = 0x40
+CTRL_IRQ_EN = 0x80
+
+
 class ChipModel:
     """Records, host messages and playout of the whole chip, without timing.
 
     Every decided octet is assumed to reach the buffer inside the window,
     and a frame read by highway_frame is cleared, as port B's idle
-    write-back does.
+    write-back does. The register file is modelled at the level of events:
+    fill ends, resets and register writes, in the order they happen.
     """
 
     def __init__(self):
         self.records = [Record() for _ in range(CALLS)]
         self.octets_by_call = {call: [] for call in range(CALLS)}
         self.playout = {}
-        self.status = {"range": False, "underrun": False, "overrun": False, "host_err": False}
+        self.status = {"range": False, "underrun": False, "overrun": False, "host_err": False,
+                       "reset_cut": False, "fill_done": False, "fill_end": False}
+        self.irq_en = False
+        self.fill_irq_en = False
+        self.tdm_reset_running = False
+        self.core_reset_running = False
         self.event_call = None
         self.frames_decided = 0
 
+    # register file
+
+    def fill_ended(self):
+        """The TDM side's fill ends. A running TDM reset throws it away, and
+        one that ends while a core reset holds the register file sets only
+        FILL_DONE."""
+        if self.tdm_reset_running:
+            return
+        self.status["fill_done"] = True
+        if not self.core_reset_running:
+            self.status["fill_end"] = True
+
+    def reset(self, kind: str):
+        """rst_n, or a core, host or TDM reset started through CTRL."""
+        if kind == "rst_n":
+            self.__init__()
+            return
+        if kind == "core":
+            for name in ("range", "underrun", "overrun", "host_err", "fill_end"):
+                self.status[name] = False
+            self.irq_en = False
+            self.fill_irq_en = False
+            self.event_call = None
+            self.frames_decided = 0
+            self.core_reset_running = True
+        elif kind == "tdm":
+            self.status["fill_done"] = False
+            self.status["fill_end"] = False
+            self.tdm_reset_running = True
+        elif kind != "host":
+            raise ValueError(f"no reset {kind}")
+
+    def tdm_reset_ended(self):
+        """CTRL.TDM_RST reads 0 again, and the new fill starts."""
+        self.tdm_reset_running = False
+
+    def core_reset_ended(self):
+        """The core leaves reset."""
+        self.core_reset_running = False
+
+    def write_ctrl(self, value: int):
+        self.irq_en = bool(value & CTRL_IRQ_EN)
+        self.fill_irq_en = bool(value & CTRL_FILL_IRQ_EN)
+        if value & 0x04:
+            self.reset("tdm")
+        if value & 0x02:
+            self.reset("host")
+        if value & 0x01:
+            self.reset("core")
+
+    def write_status(self, value: int, fill_end_now: bool = False):
+        """A write of 1 clears a bit; a fill end in the same cycle wins."""
+        for name in ("range", "underrun", "overrun", "host_err", "reset_cut", "fill_end"):
+            if value & STATUS_BITS[name]:
+                self.status[name] = False
+        if fill_end_now:
+            self.fill_ended()
+
+    def status_byte(self) -> int:
+        return sum(bit for name, bit in STATUS_BITS.items() if self.status[name])
+
+    def ctrl_byte(self) -> int:
+        return (CTRL_IRQ_EN if self.irq_en else 0) | (CTRL_FILL_IRQ_EN if self.fill_irq_en else 0) \
+            | (0x04 if self.tdm_reset_running else 0)
+
+    def irq(self) -> bool:
+        flags = self.status_byte()
+        return self.irq_en and (bool(flags & 0x1F) or (self.fill_irq_en and bool(flags & STATUS_BITS["fill_end"])))
+
     def message(self, data: bytes, play_frame: int = 0):
         data = bytes(data)
         kind = data[0] >> 4 if data else None
diff -ruN a/rtl/clock_reset.sv b/rtl/clock_reset.sv
--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -29,6 +29,7 @@
   output logic host_crossing_rst_n,
   output logic tdm_rst_n,
   output logic tdm_crossing_rst_n,
+  output logic fill_crossing_rst_n,
   output logic spi_crossing_rst_n,
   output logic spi_shift_rst_n,
 
@@ -252,6 +253,16 @@
     .rst_n(tdm_crossing_rst_n)
   );
 
+  // The fill end crossing is reset by rst_n and a TDM reset, never by a core
+  // reset, since the fill runs on through a core reset.
+  reset_sync u_fill_crossing_sync (
+    .clk(core_clk),
+    .clear_n(rst_n && (test_mode || !tdm_hold)),
+    .test_mode(test_mode),
+    .test_rst_n(rst_n),
+    .rst_n(fill_crossing_rst_n)
+  );
+
   // spi_sclk stops between transfers, so the shift logic has no synchronizer.
   // It is held while spi_cs_n is high.
   assign spi_shift_rst_n = test_mode ? rst_n : (rst_n && !spi_cs_n);
diff -ruN a/rtl/oleander_core.sv b/rtl/oleander_core.sv
--- a/rtl/oleander_core.sv
+++ b/rtl/oleander_core.sv
@@ -45,6 +45,7 @@
   logic host_crossing_rst_n;
   logic tdm_rst_n;
   logic tdm_crossing_rst_n;
+  logic fill_crossing_rst_n;
   logic spi_crossing_rst_n;
   logic spi_shift_rst_n;
   logic core_reset_start;
@@ -178,6 +179,7 @@
     .host_crossing_rst_n(host_crossing_rst_n),
     .tdm_rst_n(tdm_rst_n),
     .tdm_crossing_rst_n(tdm_crossing_rst_n),
+    .fill_crossing_rst_n(fill_crossing_rst_n),
     .spi_crossing_rst_n(spi_crossing_rst_n),
     .spi_shift_rst_n(spi_shift_rst_n),
     .core_reset_start(core_reset_start),
@@ -493,6 +495,7 @@
     .clk(clk),
     .rst_n(core_rst_n),
     .host_crossing_rst_n(host_crossing_rst_n),
+    .fill_crossing_rst_n(fill_crossing_rst_n),
     .req_toggle(spi_req_toggle),
     .req_write(spi_req_write),
     .req_record(spi_req_record),
@@ -515,6 +518,7 @@
     .reset_cut(reset_cut),
     .host_err_toggle(host_err_toggle),
     .fill_done(fill_done),
+    .tdm_fill_done(tdm_fill_done),
     .done_valid(done_valid),
     .done_call(done_call),
     .done_decided(done_decided),
diff -ruN a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -2,13 +2,15 @@
 // A request from the SPI slave is taken when its synchronized toggle changes,
 // served from the registers or through the loader for a record word, and
 // answered by echoing the toggle once rsp_data holds the result. STATUS
-// collects the lanes' flags and the host error toggle, and irq is registered.
+// collects the lanes' flags, the host error toggle and the end of each
+// playout fill, and irq is registered.
 module spi_regs
   import oleander_pkg::*;
 (
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   host_crossing_rst_n,
+  input  logic                   fill_crossing_rst_n,
 
   // SPI slave crossing
   input  logic                   req_toggle,
@@ -39,6 +41,7 @@
   // status sources
   input  logic                   host_err_toggle,
   input  logic                   fill_done,
+  input  logic                   tdm_fill_done,
   input  logic [LANES-1:0]       done_valid,
   input  logic [LANES-1:0][8:0]  done_call,
   input  logic [LANES-1:0]       done_decided,
@@ -79,6 +82,7 @@
   logic [7:0]  wdata;
 
   logic        irq_en;
+  logic        fill_irq_en;
   logic [3:0]  status;
   logic [8:0]  event_call;
   logic [8:0]  rec_call;
@@ -89,6 +93,12 @@
   logic        host_err_last;
   logic        host_err;
 
+  logic        fill_end_seen;
+  logic        fill_end_last;
+  logic        fill_end_event;
+  logic        fill_end_blocked;
+  logic        fill_end;
+
   logic [32*LANES-1:0] lat_flat;
   logic        rsp_record;
   logic [7:0]  rsp_byte;
@@ -162,8 +172,8 @@
     case (addr)
       ADDR_ID:        read_value = CHIP_ID;
       ADDR_CONFIG:    read_value = 8'(LANES);
-      ADDR_CTRL:      read_value = {irq_en, 4'd0, tdm_reset_busy, host_reset_busy, core_reset_busy};
-      ADDR_STATUS:    read_value = {2'd0, fill_done, reset_cut, status};
+      ADDR_CTRL:      read_value = {irq_en, fill_irq_en, 3'd0, tdm_reset_busy, host_reset_busy, core_reset_busy};
+      ADDR_STATUS:    read_value = {1'd0, fill_end, fill_done, reset_cut, status};
       ADDR_EVENT_HI:  read_value = {7'd0, event_call[8]};
       ADDR_EVENT_LO:  read_value = event_call[7:0];
       ADDR_REC_HI:    read_value = {7'd0, rec_call[8]};
@@ -207,10 +217,14 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_en <= 1'b0;
+      fill_irq_en <= 1'b0;
       rec_call <= '0;
     end else if (write_strobe) begin
       case (addr)
-        ADDR_CTRL:   irq_en <= wdata[7];
+        ADDR_CTRL: begin
+          irq_en <= wdata[7];
+          fill_irq_en <= wdata[6];
+        end
         ADDR_REC_HI: rec_call[8] <= wdata[0];
         ADDR_REC_LO: rec_call[7:0] <= wdata;
         default: ;
@@ -253,6 +267,45 @@
 
   assign host_err = host_err_seen != host_err_last;
 
+  // Fill end. u_fill_sync falls and rises again around every core reset, so
+  // the end of a fill is taken from a synchronizer of its own on a reset that
+  // only rst_n and a TDM reset assert.
+  cdc_sync #(
+    .WIDTH(1)
+  ) u_fill_end_sync (
+    .clk(clk),
+    .rst_n(fill_crossing_rst_n),
+    .async_in(tdm_fill_done),
+    .sync_out(fill_end_seen)
+  );
+
+  always_ff @(posedge clk or negedge fill_crossing_rst_n) begin
+    if (!fill_crossing_rst_n) begin
+      fill_end_last <= 1'b0;
+    end else begin
+      fill_end_last <= fill_end_seen;
+    end
+  end
+
+  assign fill_end_event = fill_end_seen && !fill_end_last;
+
+  // A TDM reset throws the fill away, so its clear wins from the cycle after
+  // the CTRL write until CTRL.TDM_RST reads 0 again.
+  assign fill_end_blocked = tdm_reset_start || tdm_reset_busy;
+
+  // STATUS bit 6: the clear of a TDM reset wins, then a fill end over a write of 1
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fill_end <= 1'b0;
+    end else if (fill_end_blocked) begin
+      fill_end <= 1'b0;
+    end else if (fill_end_event) begin
+      fill_end <= 1'b1;
+    end else if (write_strobe && addr == ADDR_STATUS && wdata[6]) begin
+      fill_end <= 1'b0;
+    end
+  end
+
   // lane events; the lowest lane wins EVENT_CALL when several report at once
   always_comb begin
     range_flags = done_valid & done_range;
@@ -297,7 +350,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= irq_en && (reset_cut || |status);
+      irq <= irq_en && (reset_cut || |status || (fill_irq_en && fill_end));
     end
   end
 
diff -ruN a/tb/oleander_tb.sv b/tb/oleander_tb.sv
--- a/tb/oleander_tb.sv
+++ b/tb/oleander_tb.sv
@@ -40,6 +40,17 @@
   localparam logic [7:0] OP_EXPECT_IRQ = 8'h30;
   localparam logic [7:0] OP_NOTE = 8'h31;
   localparam logic [7:0] OP_FIGURE_TIME = 8'h32;
+  localparam logic [7:0] OP_IRQ_WAIT = 8'h33;
+  localparam logic [7:0] OP_IRQ_COUNT = 8'h34;
+  localparam logic [7:0] OP_WRITE_ALIGNED = 8'h35;
+  localparam logic [7:0] OP_FILL_TRIGGER = 8'h36;
+  localparam logic [7:0] OP_FILL_LEARN = 8'h37;
+  localparam logic [7:0] OP_FILL_RACE = 8'h38;
+  localparam logic [7:0] OP_RACE_COVER = 8'h39;
+  localparam logic [7:0] OP_WAIT_RANDOM = 8'h3A;
+
+  localparam logic [7:0] REG_CTRL = 8'h02;
+  localparam logic [7:0] REG_STATUS = 8'h03;
 
   // pins
   logic       core_clk;
@@ -228,6 +239,13 @@
     if (rx[8 * count +: 8] !== 8'h0) begin
       fail($sformatf("spi_miso not low during the turnaround byte: %h", rx[8 * count +: 8]));
     end
+
+    // never FILL_END without FILL_DONE
+    for (int index = 0; index < count && command == 8'h80; index++) begin
+      if (address + 8'(index) == REG_STATUS && data[8 * (count - 1 - index) + 6] && !data[8 * (count - 1 - index) + 5]) begin
+        fail($sformatf("STATUS reads %h: FILL_END without FILL_DONE", data[8 * (count - 1 - index) +: 8]));
+      end
+    end
   endtask
 
   task automatic spi_write(input logic [7:0] address, input int count, input logic [63:0] data);
@@ -239,6 +257,315 @@
     u_spi.transfer(count + 2, tx, rx);
   endtask
 
+  // Pins in core cycles. We count core_clk rising edges ourselves and sample
+  // irq and host_ready on the falling edge, so a change launched by edge n is
+  // recorded as n.
+  localparam int EDGE_HISTORY = 4096;
+  localparam int PULSE_HISTORY = 64;
+
+  longint  core_edges;
+  realtime core_first_time;
+  realtime core_last_time;
+  longint  tdm_rising;
+  realtime tdm_first_time;
+  realtime tdm_last_time;
+  longint  core_at_edge [EDGE_HISTORY];
+
+  logic    pins_armed;
+  logic    irq_high;
+  longint  irq_rises;
+  longint  irq_rise_cycle [PULSE_HISTORY];
+  longint  irq_fall_cycle [PULSE_HISTORY];
+  longint  irq_rise_edge [PULSE_HISTORY];
+  realtime irq_rise_time [PULSE_HISTORY];
+  longint  irq_marks [16];
+  logic    ready_high;
+  longint  ready_falls;
+  longint  ready_rises;
+  longint  ready_fall_cycle;
+
+  initial begin
+    core_edges = 0;
+    core_first_time = 0.0;
+    core_last_time = 0.0;
+    tdm_rising = 0;
+    tdm_first_time = 0.0;
+    tdm_last_time = 0.0;
+    pins_armed = 1'b0;
+    irq_high = 1'b0;
+    irq_rises = 0;
+    ready_high = 1'b0;
+    ready_falls = 0;
+    ready_rises = 0;
+    ready_fall_cycle = -1;
+    for (int slot = 0; slot < 16; slot++) begin
+      irq_marks[slot] = 0;
+    end
+  end
+
+  always @(posedge bench_core_clk) begin
+    core_edges++;
+    core_last_time = $realtime;
+    if (core_edges == 1) begin
+      core_first_time = $realtime;
+    end
+  end
+
+  always @(posedge highway_clk) begin
+    tdm_rising++;
+    tdm_last_time = $realtime;
+    if (tdm_rising == 1) begin
+      tdm_first_time = $realtime;
+    end
+    core_at_edge[tdm_rising % EDGE_HISTORY] = core_edges;
+  end
+
+  // irq and host_ready come from registers that rst_n clears
+  always @(negedge rst_n) begin
+    pins_armed = 1'b1;
+  end
+
+  always @(negedge bench_core_clk) begin
+    if (pins_armed) begin
+      if (irq === 1'b1 && !irq_high) begin
+        irq_rise_cycle[irq_rises % PULSE_HISTORY] = core_edges;
+        irq_fall_cycle[irq_rises % PULSE_HISTORY] = -1;
+        irq_rise_edge[irq_rises % PULSE_HISTORY] = tdm_rising;
+        irq_rise_time[irq_rises % PULSE_HISTORY] = $realtime;
+        irq_rises++;
+      end else if (irq !== 1'b1 && irq_high) begin
+        irq_fall_cycle[(irq_rises - 1) % PULSE_HISTORY] = core_edges;
+      end
+      irq_high = irq === 1'b1;
+      if (host_ready !== 1'b1 && ready_high) begin
+        ready_falls++;
+        ready_fall_cycle = core_edges;
+      end else if (host_ready === 1'b1 && !ready_high) begin
+        ready_rises++;
+      end
+      ready_high = host_ready === 1'b1;
+    end
+  end
+
+  function automatic realtime core_period_seen();
+    return (core_last_time - core_first_time) / real'(core_edges - 1);
+  endfunction
+
+  function automatic realtime tdm_period_seen();
+    return (tdm_last_time - tdm_first_time) / real'(tdm_rising - 1);
+  endfunction
+
+  // core_edges at a later tdm_clk rising edge. Both clocks are periodic,
+  // so the measured periods give it exactly unless the two edges coincide.
+  function automatic longint core_at_later_edge(input longint tdm_edge);
+    automatic realtime edge_time = tdm_last_time + real'(tdm_edge - tdm_rising) * tdm_period_seen();
+    return core_edges + longint'($rtoi((edge_time - core_last_time) / core_period_seen()));
+  endfunction
+
+  // Returns 1 ns after core edge number core_edge; late when that edge has passed.
+  task automatic wait_core_edge(input longint core_edge, output logic late);
+    late = core_edges >= core_edge;
+    while (core_edges < core_edge) begin
+      @(posedge bench_core_clk);
+      #1;
+    end
+  endtask
+
+  // A one-byte register write that starts 1 ns after a core edge, so its
+  // latency in core cycles is the same every time.
+  task automatic aligned_write(input logic [7:0] address, input logic [7:0] value, output longint start);
+    @(posedge bench_core_clk);
+    #1;
+    start = core_edges;
+    spi_write(address, 1, {56'h0, value});
+  endtask
+
+  // random waits from +seed
+  longint unsigned random_state;
+
+  initial begin
+    int seed;
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    random_state = 64'h9E37_79B9_7F4A_7C15 * longint'(seed) + 64'd1;
+  end
+
+  function automatic longint unsigned next_random();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 7;
+    random_state ^= random_state << 17;
+    return random_state;
+  endfunction
+
+  // Fill-end races. A trigger is a TDM reset written a fixed time after an
+  // even tdm_clk edge, so its fill ends a fixed number of tdm_clk edges later,
+  // and irq (both enables set) rises a fixed number of core edges after that.
+  // We measure both once and then place a race write in core cycles against
+  // the cycle in which FILL_END would be set.
+  localparam int RACE_KINDS = 3;
+  localparam int RACE_TDM = 0;
+  localparam int RACE_CLEAR = 1;
+  localparam int RACE_CORE = 2;
+  localparam int RACE_SPAN = 16;
+
+  longint write_latency;
+  longint assert_latency;
+  longint trigger_edge;
+  longint fill_edges;
+  longint fill_cycles;
+  logic [2 * RACE_SPAN - 1:0] race_reached [RACE_KINDS];
+
+  initial begin
+    write_latency = -1;
+    assert_latency = -1;
+    trigger_edge = -1;
+    fill_edges = -1;
+    fill_cycles = -1;
+    for (int kind = 0; kind < RACE_KINDS; kind++) begin
+      race_reached[kind] = '0;
+    end
+  end
+
+  function automatic string race_name(input int kind);
+    return kind == RACE_TDM ? "CTRL.TDM_RST" : kind == RACE_CLEAR ? "STATUS write of 1 to FILL_END" : "CTRL.CORE_RST";
+  endfunction
+
+  task automatic fill_race(input int offset, input int kind, input logic poll, input logic [7:0] address,
+                           input logic [7:0] value);
+    automatic longint end_edge = trigger_edge + fill_edges;
+    automatic longint lead = kind == RACE_CORE ? assert_latency + 9 : write_latency - longint'(offset);
+    automatic longint lead_edges = (lead + 60) / 12 + 2;
+    automatic longint rises;
+    automatic longint falls;
+    automatic longint pulses;
+    automatic longint first;
+    automatic longint predicted;
+    automatic longint start;
+    automatic longint actual;
+    automatic longint reached;
+    logic [63:0] value_read;
+    logic        late;
+
+    if (write_latency < 0 || fill_edges < 0 || trigger_edge < 0 || (kind == RACE_CORE && assert_latency < 0)) begin
+      fail("fill race before the latencies and the fill were measured");
+      return;
+    end
+
+    // Nothing ends a fill early, so every read until the race shows it running.
+    while (poll && tdm_rising + 200 < end_edge - lead_edges) begin
+      automatic longint resume = tdm_rising + 160;
+      spi_read(8'h80, REG_STATUS, 1, value_read);
+      if ((value_read[7:0] & 8'h7F) !== 8'h00) begin
+        fail($sformatf("STATUS reads %h during the fill", value_read[7:0]));
+      end
+      wait (tdm_rising >= resume);
+    end
+    if (tdm_rising >= end_edge - lead_edges) begin
+      fail("fill race: the fill had nearly ended when the race began");
+      return;
+    end
+
+    wait (tdm_rising >= end_edge - lead_edges);
+    predicted = core_at_later_edge(end_edge) + fill_cycles;
+    start = kind == RACE_CORE ? predicted - 9 - assert_latency : predicted + longint'(offset) - write_latency;
+    rises = irq_rises;
+    falls = ready_falls;
+    wait_core_edge(start, late);
+    if (late) begin
+      fail("fill race: the write's start had passed");
+    end
+    spi_write(address, 1, {56'h0, value});
+    repeat (40) @(posedge bench_core_clk);
+    #1;
+
+    actual = core_at_edge[end_edge % EDGE_HISTORY] + fill_cycles;
+    pulses = irq_rises - rises;
+    first = rises % PULSE_HISTORY;
+    if (kind == RACE_CORE) begin
+      reached = ready_falls == falls ? -99 : actual - ready_fall_cycle;
+    end else begin
+      reached = start + write_latency - actual;
+    end
+    $display("%0t: %s at offset %0d (asked %0d): write from core cycle %0d, fill's irq edge %0d (predicted %0d), %0d irq pulses%s",
+             $realtime, race_name(kind), reached, offset, start, actual, predicted, pulses,
+             pulses > 0 ? $sformatf(", first at %0d to %0d", irq_rise_cycle[first], irq_fall_cycle[first]) : "");
+    if (reached >= -RACE_SPAN && reached < RACE_SPAN) begin
+      race_reached[kind][reached + RACE_SPAN] = 1'b1;
+    end
+
+    case (kind)
+      // FILL_END is set from the fill's edge until the clear that starts
+      // in the cycle after the write, unless that clear came first.
+      RACE_TDM: begin
+        automatic int reads = 0;
+        if (reached >= 0 && (pulses != 1 || irq_rise_cycle[first] != actual || irq_fall_cycle[first] != actual + reached + 1)) begin
+          fail($sformatf("TDM reset %0d cycles after the fill's end: irq should be high from cycle %0d to %0d",
+                         reached, actual, actual + reached + 1));
+        end
+        if (reached < 0 && pulses != 0) begin
+          fail($sformatf("TDM reset %0d cycles before the fill's end, and still irq from FILL_END", -reached));
+        end
+        do begin
+          spi_read(8'h80, REG_CTRL, 2, value_read);
+          if ((value_read[7:0] & 8'h7F) !== 8'h00) begin
+            fail($sformatf("STATUS reads %h after the TDM reset, with CTRL %h", value_read[7:0], value_read[15:8]));
+          end
+          reads++;
+        end while (value_read[10] && reads < 4);
+        if (value_read[15:8] !== (value & 8'hC0)) begin
+          fail($sformatf("CTRL reads %h after the TDM reset", value_read[15:8]));
+        end
+        if (irq !== 1'b0 || irq_rises - rises != pulses) begin
+          fail("irq after the TDM reset has ended");
+        end
+      end
+
+      // A fill end in the cycle of the write, or later, wins
+      RACE_CLEAR: begin
+        automatic logic kept = reached <= 0;
+        if (pulses != 1 || irq_rise_cycle[first] != actual
+            || (kept && irq_fall_cycle[first] != -1) || (!kept && irq_fall_cycle[first] != actual + reached)) begin
+          fail($sformatf("write of 1 to FILL_END %0d cycles after the fill's end: irq should rise at cycle %0d and %s",
+                         reached, actual, kept ? "stay high" : $sformatf("fall at %0d", actual + reached)));
+        end
+        spi_read(8'h80, REG_STATUS, 1, value_read);
+        if ((value_read[7:0] & 8'h7F) !== (kept ? 8'h60 : 8'h20)) begin
+          fail($sformatf("STATUS reads %h after a write of 1 to FILL_END %0d cycles after the fill's end",
+                         value_read[7:0], reached));
+        end
+        if (irq !== kept) begin
+          fail($sformatf("irq is %b after the write", irq));
+        end
+      end
+
+      // The fill ends while the register file is held, so nothing is set
+      default: begin
+        automatic realtime deadline = $realtime + 30.0e3;
+        automatic longint ready_before = ready_rises;
+        if (reached < 3 || reached > 14) begin
+          fail($sformatf("the fill's irq edge came %0d cycles after the core reset was asserted, not 3 to 14", reached));
+        end
+        if (pulses != 0) begin
+          fail("irq while the core reset held the register file");
+        end
+        while (!ready_high && $realtime < deadline) begin
+          @(posedge bench_core_clk);
+        end
+        spi_read(8'h80, REG_CTRL, 2, value_read);
+        if (value_read[15:0] !== 16'h0020) begin
+          fail($sformatf("CTRL and STATUS read %h after the core reset, expected 0020", value_read[15:0]));
+        end
+        aligned_write(REG_CTRL, 8'hC0, start);
+        repeat (20) @(posedge bench_core_clk);
+        #1;
+        if (irq !== 1'b0 || irq_rises != rises) begin
+          fail("irq from a fill that ended during the core reset");
+        end
+      end
+    endcase
+  endtask
+
   // program
   logic [95:0] program_lines [PROGRAM_LINES];
 
@@ -590,6 +917,152 @@
           $display("FIGURE %0s %0d", argument[0] ? "traffic_end_ns" : "traffic_start_ns", longint'($realtime));
         end
 
+        // Waits for irq at argument[0], which must not come within data[47:32]
+        // us nor later than data[31:0] ns. With argument[1] STATUS is read
+        // meanwhile, and each read that ends with irq still low must match
+        // data[63:56] under mask data[55:48].
+        OP_IRQ_WAIT: begin
+          automatic realtime begun = $realtime;
+          automatic realtime deadline = $realtime + real'(data[31:0]);
+          automatic realtime earliest = $realtime + 1000.0 * real'(data[47:32]);
+          automatic longint rises = irq_rises;
+          automatic logic level = argument[0];
+          automatic realtime reached_time = -1.0;
+          while ((irq === level) != 1'b1 && $realtime < deadline) begin
+            if (argument[1] && deadline - $realtime > 5000.0) begin
+              spi_read(8'h80, REG_STATUS, 1, value);
+              if ((irq === level) != 1'b1 && irq_rises == rises && (value[7:0] & data[55:48]) !== (data[63:56] & data[55:48])) begin
+                fail($sformatf("STATUS reads %h while waiting for irq, expected %h under mask %h",
+                               value[7:0], data[63:56], data[55:48]));
+              end
+              #(10000.0);
+            end else begin
+              @(negedge bench_core_clk);
+            end
+          end
+
+          // after the pin monitor's sample of the same edge
+          #1;
+          if ((irq === level) != 1'b1) begin
+            fail($sformatf("irq did not go %0d within %0d us", level, data[31:0] / 1000));
+          end else begin
+            reached_time = level && irq_rises > rises ? irq_rise_time[rises % PULSE_HISTORY] : $realtime;
+            $display("%0t: irq %0d after %0.1f us", $realtime, level, (reached_time - begun) / 1000.0);
+            if (reached_time < earliest) begin
+              fail($sformatf("irq went %0d after %0.1f us, before the %0d us that the fill takes at least",
+                             level, (reached_time - begun) / 1000.0, data[47:32]));
+            end
+          end
+        end
+
+        // argument[4] clear: remember irq's rises in slot argument[3:0];
+        // set: the rises since then must number data
+        OP_IRQ_COUNT: begin
+          if (!argument[4]) begin
+            irq_marks[argument[3:0]] = irq_rises;
+          end else if (irq_rises - irq_marks[argument[3:0]] != longint'(data)) begin
+            fail($sformatf("irq rose %0d times since mark %0d, expected %0d",
+                           irq_rises - irq_marks[argument[3:0]], argument[3:0], data));
+          end
+        end
+
+        // A write of data[7:0] to register argument[15:8], started 1 ns after
+        // a core edge. argument[1:0] = 1 measures the cycles to the rise of
+        // irq, 2 those to the fall of host_ready.
+        OP_WRITE_ALIGNED: begin
+          automatic longint rises = irq_rises;
+          automatic longint falls = ready_falls;
+          automatic realtime deadline;
+          longint start;
+          aligned_write(argument[15:8], data[7:0], start);
+          deadline = $realtime + 10.0e3;
+          while (argument[1:0] != 0 && (argument[0] ? irq_rises == rises : ready_falls == falls) && $realtime < deadline) begin
+            @(posedge bench_core_clk);
+          end
+          if (argument[1:0] == 1) begin
+            if (irq_rises == rises) begin
+              fail("no irq within 10 us of the CTRL write that sets IRQ_EN");
+            end else begin
+              automatic longint latency = irq_rise_cycle[rises % PULSE_HISTORY] - start;
+              if (write_latency >= 0 && latency != write_latency) begin
+                fail($sformatf("a CTRL write gave irq %0d cycles after its start, before %0d", latency, write_latency));
+              end
+              write_latency = latency;
+              $display("%0t: irq rises %0d core cycles after the start of a CTRL write", $realtime, latency);
+            end
+          end else if (argument[1:0] == 2) begin
+            if (ready_falls == falls) begin
+              fail("host_ready did not fall within 10 us of CTRL.CORE_RST");
+            end else begin
+              assert_latency = ready_fall_cycle - start;
+              $display("%0t: host_ready falls %0d core cycles after the start of CTRL.CORE_RST", $realtime, assert_latency);
+            end
+          end
+        end
+
+        // CTRL = data[7:0], from 1 ns after core edge argument[7:0] + 1 that
+        // follows an even tdm_clk edge at least two edges ahead
+        OP_FILL_TRIGGER: begin
+          automatic longint even_edge = tdm_rising + 2 + tdm_rising % 2;
+          longint start;
+          wait (tdm_rising >= even_edge);
+          repeat (int'(argument[7:0])) @(posedge bench_core_clk);
+          trigger_edge = even_edge;
+          aligned_write(REG_CTRL, data[7:0], start);
+        end
+
+        // The last irq rise was the end of the trigger's fill
+        OP_FILL_LEARN: begin
+          automatic longint pulse = (irq_rises - 1) % PULSE_HISTORY;
+          automatic longint last_edge = irq_rise_edge[pulse];
+          automatic longint edges = last_edge - trigger_edge;
+          automatic longint cycles = irq_rise_cycle[pulse] - core_at_edge[last_edge % EDGE_HISTORY];
+          if (irq_rises == 0 || edges < 1000 || cycles < 1 || cycles > 12) begin
+            fail($sformatf("irq %0d tdm_clk edges after the trigger and %0d core edges after a tdm_clk edge is not a fill's end",
+                           edges, cycles));
+          end else if (fill_edges >= 0 && (edges != fill_edges || cycles != fill_cycles)) begin
+            fail($sformatf("a trigger's fill ended %0d tdm_clk edges after it and irq came %0d core edges later, before %0d and %0d",
+                           edges, cycles, fill_edges, fill_cycles));
+          end else begin
+            fill_edges = edges;
+            fill_cycles = cycles;
+            $display("%0t: the trigger's fill ends %0d tdm_clk edges after it, irq %0d core edges later",
+                     $realtime, edges, cycles);
+          end
+        end
+
+        // offset argument[7:0] (signed), kind argument[11:8], STATUS polled
+        // through the fill with argument[12], write data[7:0] to data[15:8]
+        OP_FILL_RACE: begin
+          fill_race(int'($signed(argument[7:0])), int'(argument[11:8]), argument[12], data[15:8], data[7:0]);
+        end
+
+        // every offset from data[15:8] to data[7:0] (signed) of kind argument[3:0]
+        OP_RACE_COVER: begin
+          automatic int low = int'($signed(data[15:8]));
+          automatic int high = int'($signed(data[7:0]));
+          automatic int kind = int'(argument[3:0]);
+          string reached;
+          string missed;
+          reached = "";
+          missed = "";
+          for (int offset = -RACE_SPAN; offset < RACE_SPAN; offset++) begin
+            if (race_reached[kind][offset + RACE_SPAN]) begin
+              reached = {reached, $sformatf(" %0d", offset)};
+            end else if (offset >= low && offset <= high) begin
+              missed = {missed, $sformatf(" %0d", offset)};
+            end
+          end
+          $display("%s races reached offsets%s", race_name(kind), reached);
+          if (missed != "") begin
+            fail($sformatf("%s races missed offsets%s", race_name(kind), missed));
+          end
+        end
+
+        OP_WAIT_RANDOM: begin
+          repeat (int'(next_random() % (data + 1))) @(posedge bench_core_clk);
+        end
+
         default: begin
           fail($sformatf("unknown opcode %h; is %s present and complete?", op, path));
           finish_run(0);
