diff -ruN a/model/oleander_model.py b/model/oleander_model.py
--- a/model/oleander_model.py	2026-12-26 23:36:31.017787019 +0000
+++ b/model/oleander_model.py	2026-12-27 00:19:33.019595624 +0000
@@ -376,22 +376,95 @@
 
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
         self.event_call = None
         self.frames_decided = 0
 
+    # register file
+
+    def fill_ended(self):
+        """The TDM side's fill ends. A running TDM reset throws it away."""
+        if self.tdm_reset_running:
+            return
+        self.status["fill_done"] = True
+        self.status["fill_end"] = True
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
--- a/rtl/clock_reset.sv	2026-12-26 23:37:04.256132916 +0000
+++ b/rtl/clock_reset.sv	2026-12-26 23:42:50.483769664 +0000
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
--- a/rtl/oleander_core.sv	2026-12-26 23:37:04.256819793 +0000
+++ b/rtl/oleander_core.sv	2026-12-26 23:42:50.484071318 +0000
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
--- a/rtl/spi_regs.sv	2026-12-26 23:37:04.257485148 +0000
+++ b/rtl/spi_regs.sv	2026-12-26 23:42:50.483443563 +0000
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
 
