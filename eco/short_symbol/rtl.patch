--- a/rtl/ecr_config_sync.sv
+++ b/rtl/ecr_config_sync.sv
@@ -4,7 +4,9 @@
 // acknowledge goes back as an idle level that is low while a request has been
 // served and is still high. A core reset forces both idle levels low and the
 // access error high, so a request caught by the reset completes with an error
-// and is not served a second time after the reset.
+// and is not served a second time after the reset. SHORT_SYMBOL is set by a
+// short symbol's store and cleared by a STATUS read that is served here,
+// with the store winning when both fall in one cycle.
 module ecr_config_sync (
   input  logic        clock,
   input  logic        reset_n,
@@ -31,6 +33,7 @@
   input  logic        history_complete,
   input  logic        tx_active,
   input  logic        framed,
+  input  logic        symbol_short,
   input  logic [1:0]  pilot_phase,
   input  logic [15:0] symbol_count
 );
@@ -39,6 +42,8 @@
   logic switch_request_seen;
   logic serve;
   logic canceller_write;
+  logic status_read;
+  logic short_symbol;
   logic switch_start;
   logic switch_waiting;
   logic response_clock;
@@ -57,6 +62,7 @@
   // Register access
   assign serve = access_request_seen & access_idle;
   assign canceller_write = serve & access_write & ~access_status;
+  assign status_read = serve & ~access_write & access_status;
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
@@ -83,8 +89,19 @@
     end
   end
 
+  // SHORT_SYMBOL
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      short_symbol <= 1'b0;
+    end else if (symbol_short) begin
+      short_symbol <= 1'b1;
+    end else if (status_read) begin
+      short_symbol <= 1'b0;
+    end
+  end
+
   assign canceller_word = {19'd0, step_shift, 7'd0, adapt_enable};
-  assign status_word = {symbol_count, 10'd0, pilot_phase, framed, tx_active, history_complete, pilot_locked};
+  assign status_word = {symbol_count, 7'd0, short_symbol, 2'd0, pilot_phase, framed, tx_active, history_complete, pilot_locked};
 
   ecr_clock_gate u_response_gate (
     .clock(clock),
--- a/rtl/ecr_rx_framer.sv
+++ b/rtl/ecr_rx_framer.sv
@@ -25,6 +25,7 @@
   output logic        symbol_start,
   output logic [1:0]  symbol_guard,
   output logic        symbol_stored,
+  output logic        symbol_short,
   output logic        stored_buffer,
   output logic        fill_buffer,
   output logic        framed,
@@ -230,6 +231,10 @@
     end
   end
 
+  // A short symbol is stored with the first write of the next symbol, which
+  // goes to the other buffer.
+  assign symbol_short = symbol_stored & (stored_buffer != fill_buffer);
+
   assign rx_write_data = {4'b0, write_sample, 4'b0, write_sample};
   assign rx_write_mask = {{32{write_high}}, {32{write_low}}};
 
--- a/rtl/haboob_ecr.sv
+++ b/rtl/haboob_ecr.sv
@@ -94,6 +94,7 @@
   logic        history_complete;
   logic        tx_active;
   logic        framed;
+  logic        symbol_short;
   logic [15:0] symbol_count;
 
   logic        apb_clock;
@@ -177,6 +178,7 @@
     .history_complete (history_complete),
     .tx_active        (tx_active),
     .framed           (framed),
+    .symbol_short     (symbol_short),
     .pilot_phase      (pilot_phase),
     .symbol_count     (symbol_count)
   );
@@ -226,6 +228,7 @@
     .symbol_start   (symbol_start),
     .symbol_guard   (symbol_guard),
     .symbol_stored  (symbol_stored),
+    .symbol_short   (symbol_short),
     .stored_buffer  (stored_buffer),
     .fill_buffer    (fill_buffer),
     .framed         (framed),
