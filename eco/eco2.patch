diff --git a/design.json b/design.json
index 9beb1b3..df79163 100644
--- a/design.json
+++ b/design.json
@@ -56,8 +56,7 @@
     "plusargs": [
       "+test=workload",
       "+test=latency",
-      "+test=random +seed=1",
-      "+test=random +seed=2 +seeds=2",
+      "+test=random +seed=1 +seeds=3",
       "+test=errors",
       "+test=reset_core",
       "+test=reset_reg",
@@ -65,7 +64,8 @@
       "+test=registers",
       "+test=cases",
       "+test=test_clock",
-      "+test=constant_alpha"
+      "+test=constant_alpha",
+      "+test=abort +abort_reset"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/fbd_codec.py b/model/fbd_codec.py
index 9530f47..c38fe40 100644
--- a/model/fbd_codec.py
+++ b/model/fbd_codec.py
@@ -10,12 +10,18 @@ WINDOW_BITS = 80
 CONSTANT_CODE = 15
 ALPHA = 3
 
-# base: p = 15 is reserved on every channel; eco1: p = 15 on alpha is the constant-alpha code
-REVISIONS = ("base", "eco1")
-REVISION = os.environ.get("FBD_REVISION", "eco1")
+# base: p = 15 is reserved on every channel; eco1: p = 15 on alpha is the constant-alpha code;
+# eco2: eco1 with the tile abort, which only the cycle model sees
+REVISIONS = ("base", "eco1", "eco2")
+REVISION = os.environ.get("FBD_REVISION", "eco2")
 if REVISION not in REVISIONS:
     raise ValueError(f"FBD_REVISION is {REVISION!r}, not one of {', '.join(REVISIONS)}")
 
+
+def decoding(revision=None):
+    # the revision whose decoding the given one shares
+    return "base" if (revision or REVISION) == "base" else "eco1"
+
 FLAG_HEADER = 1 << 4
 FLAG_RESERVED = 1 << 5
 FLAG_LENGTH = 1 << 6
@@ -75,7 +81,7 @@ class Subblock:
 
 
 def parse_headers(beats, revision=None):
-    constant_alpha = (revision or REVISION) != "base"
+    constant_alpha = decoding(revision) == "eco1"
     subblocks = []
     offset = 0
     for s in range(SUBBLOCKS):
diff --git a/model/fbd_cycle.py b/model/fbd_cycle.py
index e1f8f73..cdab837 100644
--- a/model/fbd_cycle.py
+++ b/model/fbd_cycle.py
@@ -25,6 +25,9 @@ DISPATCH_QUEUE = 4
 GROUP_QUEUE = 2
 ZERO_QUEUE = 4
 
+# revisions before eco2 ignore COMMAND writes
+ABORT_REVISIONS = ("eco2",)
+
 
 @dataclass(frozen=True)
 class Stages:
@@ -209,6 +212,8 @@ class TileRecord:
     last_accept: int = -1
     first_pixel: int = -1
     last_pixel: int = -1
+    # entries that an abort cleared, which write zeros
+    killed: set = field(default_factory=set)
 
     @property
     def latency(self):
@@ -244,17 +249,24 @@ def choose_group(free, home, open_groups, idle):
 
 
 class Block:
-    def __init__(self, lanes, stages=Stages(), admission=None):
+    def __init__(self, lanes, stages=Stages(), admission=None, revision=None):
+        revision = revision or codec.REVISION
+        if revision not in codec.REVISIONS:
+            raise ValueError(f"unknown revision {revision}")
         self.lanes_count = lanes
         self.group_size = (lanes + GROUPS - 1) // GROUPS
         self.stages = stages
         self.admission = admission or Admission.derived(stages, lanes=lanes)
+        self.revision = revision
         self.activity = []
         self.events = None
+        self.backlog = 0
 
-    def run(self, shapes, starts=None, limit=20000, pauses=None):
+    def run(self, shapes, starts=None, limit=20000, pauses=None, aborts=()):
         # pauses: {(tile, beat): cycles} that the source waits before offering a payload beat or
         # a tile's header beat 0, counted from the cycle after the beat before it is accepted
+        # aborts: the cycles in which the core sees the synchronized request rise
+        aborts = set(aborts) if self.revision in ABORT_REVISIONS else set()
         st = self.stages
         rule = self.admission
         lane_total = self.lanes_count
@@ -311,6 +323,9 @@ class Block:
         # output
         written = [[False] * codec.CHANNELS for _ in range(SLOTS * codec.ROWS)]
         read_pointer = 0
+        tile_leaving = False
+        kill_active = False
+        kill_slot = 0
         issued = None
         macro = None
         row_register = None
@@ -319,6 +334,7 @@ class Block:
 
         cycle = 0
         while cycle < limit and out_tile < len(tiles):
+            tiles_before = tiles_in_system
             prediction = self.predict(countdown, work, newest, row0_pending, row0, stream)
             admit = rule.rule == "open" or (prediction <= rule.threshold and not draining
                                             and countdown + rule.arbitration_margin <= rule.threshold)
@@ -367,6 +383,12 @@ class Block:
                     if seg.index == ENTRIES - 1:
                         buffered -= tiles[seg.tile].shape.last_index + 1
 
+            # entries of the killed tile enter the dispatch queue with their data cleared, and the
+            # lanes decode them as any entry, to zero coefficients
+            for seg in sent:
+                if kill_active and seg.slot == kill_slot:
+                    tiles[seg.tile].killed.add(seg.index)
+
             # dispatch: lane state seen by the two entries at the queue head
             load = [None] * lane_total
             for g in range(GROUPS):
@@ -502,6 +524,17 @@ class Block:
 
             # registers for the next cycle
 
+            # tile abort: the oldest tile with rows still to read, until its last row is read
+            released = releases.pop(cycle, 0)
+            last_issue = issue and read_pointer % codec.ROWS == codec.ROWS - 1
+            if cycle in aborts:
+                kill_slot = read_pointer // codec.ROWS
+            if last_issue:
+                kill_active = False
+            elif cycle in aborts and tiles_before > int(tile_leaving):
+                kill_active = True
+            tile_leaving = (tile_leaving and not released) or last_issue
+
             # admission
             decoded[cycle] = active
             header0 = header_sums.pop(cycle, None)
@@ -531,7 +564,6 @@ class Block:
                 row0 = max(row0 - 1, 0)
 
             # burst port
-            released = releases.pop(cycle, 0)
             tiles_in_system -= released
             if rule.drain and final_taken and shape.beats < shape.expected:
                 draining = tiles_in_system
@@ -617,6 +649,7 @@ class Block:
             bank_write = writes
             cycle += 1
 
+        self.backlog = work
         return tiles
 
     def entry_ready(self, tiles, seg):
@@ -983,6 +1016,42 @@ def print_random(stages, count, seed, lane_counts, margin, kind="random"):
         print(f"lanes {lanes:2}: worst latency {worst}, streams above {LATENCY_LIMIT}: {over}")
 
 
+def killed_beats(beats, killed, transform=1, pixel_format=0):
+    # pixel beats of a killed tile: the entries that an abort cleared read as zero
+    decoded = codec.decode_tile(beats, transform, pixel_format)
+    coefficients = [[0] * 8 if s in killed else values for s, values in enumerate(decoded.coefficients)]
+    return codec.pixel_beats(codec.coefficients_to_pixels(coefficients, transform), pixel_format)
+
+
+def run_aborted(case, lanes, stages, aborts, revision):
+    shapes = [shape_tile(label, tile.beats) for label, tile in zip(case.labels, case.tiles)]
+    block = Block(lanes, stages, Admission.derived(stages, lanes=lanes), revision)
+    return block.run(shapes, case.starts, aborts=aborts), block.backlog
+
+
+def print_aborts(stages, count, seed, lane_counts):
+    print(f"random streams with one to six aborts each: {count} per lane count, seed {seed}")
+    for lanes in lane_counts:
+        rng = random.Random(seed * 1000 + lanes)
+        worst = 0
+        base_worst = 0
+        killed = 0
+        leaks = 0
+        for _ in range(count):
+            case = random_case(rng)
+            aborts = rng.sample(range(600), rng.randint(1, 6))
+            tiles, backlog = run_aborted(case, lanes, stages, aborts, "eco2")
+            base, _ = run_aborted(case, lanes, stages, aborts, "base")
+            leaks += backlog != 0
+            killed += sum(1 for record in tiles if record.killed)
+            for record in tiles:
+                if not record.killed:
+                    worst = max(worst, 999 if record.latency is None else record.latency)
+            base_worst = max(base_worst, max(999 if r.latency is None else r.latency for r in base))
+        print(f"lanes {lanes:2}: worst latency of tiles not killed {worst} (without the aborts "
+              f"{base_worst}), tiles killed {killed}, streams that end with W above 0: {leaks}")
+
+
 def main(argv=None):
     parser = argparse.ArgumentParser()
     parser.add_argument("--lanes", type=int, default=16, choices=LANE_COUNTS)
@@ -996,6 +1065,8 @@ def main(argv=None):
                         help="N random streams per lane count")
     parser.add_argument("--skewed", type=int, default=0, metavar="N",
                         help="N streams of skewed tiles per lane count")
+    parser.add_argument("--aborts", type=int, default=0, metavar="N",
+                        help="N random streams per lane count with aborts, final revision")
     parser.add_argument("--seed", type=int, default=1)
     args = parser.parse_args(argv)
 
@@ -1009,6 +1080,9 @@ def main(argv=None):
     if args.skewed:
         print_random(stages, args.skewed, args.seed, LANE_COUNTS, args.margin, "skewed")
         return
+    if args.aborts:
+        print_aborts(stages, args.aborts, args.seed, LANE_COUNTS)
+        return
     if args.summary:
         print_summary(stages, args.rule, args.margin)
         return
diff --git a/model/selftest.py b/model/selftest.py
index 3f3d543..7f36e1b 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -4,6 +4,7 @@ import random
 import sys
 
 from model import fbd_codec as codec
+from model import fbd_cycle as cycle_model
 
 CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
 
@@ -268,6 +269,49 @@ def committed_vectors():
             check(produced == words["pixel"], f"{name}: pixel beats, revision {revision}")
 
 
+def abort_rules(rng):
+    stages = cycle_model.Stages()
+    worst = [cycle_model.worst_tile(rng) for _ in range(6)]
+    case = cycle_model.Case("aborts", ["W"] * 6, worst, starts=[0, 0, 0, 200, 200, 200])
+
+    def run(aborts, revision):
+        return cycle_model.run_aborted(case, 12, stages, aborts, revision)
+
+    # revisions base and eco1 ignore COMMAND writes
+    plain, _ = run((), "base")
+    for revision in ("base", "eco1"):
+        ignored, _ = run((5, 60, 230), revision)
+        check([(t.first_pixel, t.last_pixel) for t in plain] == [(t.first_pixel, t.last_pixel) for t in ignored],
+              f"revision {revision}: an abort changes the timing")
+        check(not any(t.killed for t in ignored), f"revision {revision}: an abort kills entries")
+
+    # an abort before the oldest tile's payload kills all its entries, and its 16 beats are zeros
+    tiles, backlog = run((5,), "eco2")
+    check(tiles[0].killed == set(range(codec.SUBBLOCKS)), f"abort before payload kills {len(tiles[0].killed)} entries")
+    check(cycle_model.killed_beats(worst[0].beats, tiles[0].killed) == [0] * 16, "killed tile beats are not zero")
+    check(not any(t.killed for t in tiles[1:]), "abort kills a later tile")
+    check(all(t.last_pixel > 0 for t in tiles), "a tile never completes after an abort")
+    check(backlog == 0, f"W ends at {backlog} after an abort")
+
+    # with no tile in flight nothing is killed, now or later
+    tiles, _ = run((150,), "eco2")
+    check(not any(t.killed for t in tiles), "abort with no tile in flight kills entries")
+    check([t.latency for t in tiles] == [t.latency for t in plain], "abort with no tile in flight changes latency")
+
+    # a killed tile keeps the decoded values of its entries that were already in the lanes
+    for when in range(8, 40, 4):
+        tiles, backlog = run((when,), "eco2")
+        killed = [n for n, t in enumerate(tiles) if t.killed]
+        check(len(killed) <= 1, f"abort in cycle {when} kills {len(killed)} tiles")
+        check(backlog == 0, f"abort in cycle {when}: W ends at {backlog}")
+        if killed:
+            beats = cycle_model.killed_beats(worst[killed[0]].beats, tiles[killed[0]].killed)
+            decoded = codec.decode_tile(worst[killed[0]].beats).beats
+            rows = {s // 4 for s in tiles[killed[0]].killed}
+            check(all(beats[b] == decoded[b] for b in range(16) if b // 2 not in rows),
+                  f"abort in cycle {when}: rows without killed entries change")
+
+
 def main():
     rng = random.Random(7)
     round_trip(rng, 300)
@@ -286,6 +330,7 @@ def main():
     error_rules(rng)
     constant_alpha_round_trip(rng, 40)
     committed_vectors()
+    abort_rules(rng)
     for message in failures[:20]:
         print(f"FAIL {message}")
     if failures:
diff --git a/rtl/fbd.sv b/rtl/fbd.sv
index daa3593..67aa23f 100644
--- a/rtl/fbd.sv
+++ b/rtl/fbd.sv
@@ -32,6 +32,10 @@ module fbd #(
   logic core_reset;
   logic core_port_reset;
   logic [4:0] oldest_row;
+  logic       abort;
+  logic [3:0] tile_count;
+  logic       kill_active;
+  logic [1:0] kill_slot;
 
   // register domain clock
   logic register_clock;
@@ -71,7 +75,8 @@ module fbd #(
     .ctrl_transform (ctrl_transform),
     .ctrl_format    (ctrl_format),
     .core_busy      (core_busy),
-    .flag_set       (flag_set)
+    .flag_set       (flag_set),
+    .abort          (abort)
   );
 
   // burst buffer
@@ -106,6 +111,7 @@ module fbd #(
     .lanes_active       (lanes_active),
     .slot_release       (slot_release),
     .core_busy          (core_busy),
+    .tile_count         (tile_count),
     .framing_flag       (framing_flag),
     .read_data          (buffer_read_data),
     .header_valid       (header_valid),
@@ -224,6 +230,8 @@ module fbd #(
     .sub_index          (sub_index),
     .sub_planes         (sub_planes),
     .sub_data           (sub_data),
+    .kill_active        (kill_active),
+    .kill_slot          (kill_slot),
     .lane_next_full     (lane_next_full),
     .lane_planes_left   (lane_planes_left),
     .lane_plane_decoded (lane_plane_decoded),
@@ -322,6 +330,10 @@ module fbd #(
     .tile_transform     (tile_transform),
     .tile_format        (tile_format),
     .slot_release       (slot_release),
+    .abort              (abort),
+    .tile_count         (tile_count),
+    .kill_active        (kill_active),
+    .kill_slot          (kill_slot),
     .oldest_row         (oldest_row),
     .bank_write_enable  (bank_write_enable),
     .bank_write_address (bank_write_address),
diff --git a/rtl/fbd_burst_buffer.sv b/rtl/fbd_burst_buffer.sv
index 33cf44e..93610fd 100644
--- a/rtl/fbd_burst_buffer.sv
+++ b/rtl/fbd_burst_buffer.sv
@@ -26,6 +26,7 @@ module fbd_burst_buffer #(
   input  logic [4:0]   lanes_active,
   input  logic         slot_release,
   output logic         core_busy,
+  output logic [3:0]   tile_count,
   output logic         framing_flag,
 
   output logic [255:0] read_data,
@@ -397,6 +398,8 @@ module fbd_burst_buffer #(
     end
   end
 
+  assign tile_count = tiles_in_system;
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       core_busy <= 1'b0;
diff --git a/rtl/fbd_lane_dispatch.sv b/rtl/fbd_lane_dispatch.sv
index bbf2400..aa650de 100644
--- a/rtl/fbd_lane_dispatch.sv
+++ b/rtl/fbd_lane_dispatch.sv
@@ -12,6 +12,9 @@ module fbd_lane_dispatch #(
   input  logic [1:0][3:0]        sub_planes,
   input  logic [1:0][79:0]       sub_data,
 
+  input  logic                   kill_active,
+  input  logic [1:0]             kill_slot,
+
   input  logic [LANES-1:0]       lane_next_full,
   input  logic [LANES-1:0][3:0]  lane_planes_left,
   input  logic [LANES-1:0]       lane_plane_decoded,
@@ -41,6 +44,12 @@ module fbd_lane_dispatch #(
   logic [2:0]  queue_count;
   logic [1:0]  accepted_count;
   logic [10:0] incoming_tag [2];
+  // The kill term and the cleared data are nets of their own in synthesis (keep), so that the
+  // clear sits on the data side of the queue's write multiplexers, where sub_data arrives early,
+  // and the queue's accept and select logic, which ends late in the cycle, is the base revision's.
+  // Run eco2-1 rebuilt the select logic around the clear and missed setup at queue_data by 41.7 ps.
+  (* keep *) logic [1:0]  incoming_killed;
+  (* keep *) logic [79:0] incoming_data [2];
 
   logic [10:0] entry_tag [2];
   logic [1:0]  entry_slot [2];
@@ -59,12 +68,23 @@ module fbd_lane_dispatch #(
     end
   end
 
+  // An entry of a killed tile enters the queue with its planes and with its data cleared. The lanes
+  // decode it as any entry, to zero coefficients, so that its planes leave W through lanes_active as
+  // decoded and its row completes through its own writes; an entry without planes writes a zero
+  // constant through the direct path.
+  always_comb begin
+    for (int e = 0; e < 2; e++) begin
+      incoming_killed[e] = kill_active && sub_slot[e] == kill_slot;
+      incoming_data[e] = incoming_killed[e] ? '0 : sub_data[e];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (accepted_count != 2'd0) begin
-      queue_data[queue_head + queue_count[1:0]] <= sub_data[0];
+      queue_data[queue_head + queue_count[1:0]] <= incoming_data[0];
     end
     if (accepted_count == 2'd2) begin
-      queue_data[queue_head + queue_count[1:0] + 2'd1] <= sub_data[1];
+      queue_data[queue_head + queue_count[1:0] + 2'd1] <= incoming_data[1];
     end
   end
 
diff --git a/rtl/fbd_pixel_out.sv b/rtl/fbd_pixel_out.sv
index 7fbd2e2..4b22e03 100644
--- a/rtl/fbd_pixel_out.sv
+++ b/rtl/fbd_pixel_out.sv
@@ -7,6 +7,11 @@ module fbd_pixel_out (
   input  logic [1:0]       tile_format,
   output logic             slot_release,
 
+  input  logic             abort,
+  input  logic [3:0]       tile_count,
+  output logic             kill_active,
+  output logic [1:0]       kill_slot,
+
   input  logic [3:0]       bank_write_enable,
   input  logic [3:0][4:0]  bank_write_address,
   output logic [4:0]       oldest_row,
@@ -92,6 +97,39 @@ module fbd_pixel_out (
 
   assign oldest_row = awaited_row;
 
+  // tile abort
+  // The kill holds until the killed tile's last row is read. That row completes only after every
+  // entry of the tile has been written, so no entry of it is left behind, and the next tile in
+  // the slot cannot start before the slot is released.
+  logic last_issue;
+  logic tile_leaving;
+  logic rows_unread;
+
+  assign last_issue = issue && read_pointer[2:0] == 3'd7;
+  assign rows_unread = tile_count > 4'(tile_leaving);
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      tile_leaving <= 1'b0;
+      kill_active <= 1'b0;
+    end
+    else begin
+      tile_leaving <= (tile_leaving && !slot_release) || last_issue;
+      if (last_issue) begin
+        kill_active <= 1'b0;
+      end
+      else if (abort && rows_unread) begin
+        kill_active <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (abort) begin
+      kill_slot <= read_pointer[4:3];
+    end
+  end
+
   // read pipeline: issue, macro read, read register holding one row for two beats
   logic       issued_valid;
   logic [4:0] issued_address;
diff --git a/rtl/fbd_reg_port.sv b/rtl/fbd_reg_port.sv
index e07dab8..34f6e19 100644
--- a/rtl/fbd_reg_port.sv
+++ b/rtl/fbd_reg_port.sv
@@ -22,7 +22,8 @@ module fbd_reg_port #(
   output logic        ctrl_transform,
   output logic [1:0]  ctrl_format,
   input  logic        core_busy,
-  input  logic [3:0]  flag_set
+  input  logic [3:0]  flag_set,
+  output logic        abort
 );
 
   localparam logic [3:0] CTRL_DEFAULT = 4'b0011;
@@ -57,6 +58,13 @@ module fbd_reg_port #(
   logic       clear_ack;
   logic       clear_ack_synced;
 
+  logic       abort_written;
+  logic       abort_pending;
+  logic       abort_request;
+  logic       abort_request_synced;
+  logic       abort_ack;
+  logic       abort_ack_synced;
+
   // reset synchronizers, one per domain
   // The port handshake flops take the reset a cycle ahead of the rest of their domain, so that
   // no transfer is accepted in a cycle where the logic behind the port is in reset.
@@ -119,7 +127,6 @@ module fbd_reg_port #(
         read_register <= read_value;
       end
 
-      // abort in COMMAND is reserved in the base revision, so a write there changes nothing
       if (access & write & (address == 4'd0)) begin
         ctrl_register <= write_data[3:0];
       end
@@ -187,6 +194,41 @@ module fbd_reg_port #(
     end
   end
 
+  // abort request, held until the core acknowledges
+  // A write that meets a request in flight is kept and raised once the handshake is over.
+  assign abort_written = access & write & (address == 4'd2) & write_data[0];
+
+  always_ff @(posedge reg_clk) begin
+    if (reg_reset) begin
+      abort_pending <= 1'b0;
+      abort_request <= 1'b0;
+    end else begin
+      abort_pending <= (abort_pending | abort_written) & (abort_request | abort_ack_synced);
+      abort_request <= ~abort_ack_synced & (abort_request | abort_pending | abort_written);
+    end
+  end
+
+  fbd_sync abort_ack_sync (
+    .clk (reg_clk),
+    .d   (abort_ack),
+    .q   (abort_ack_synced)
+  );
+
+  // The core acts on the rising edge of the synchronized request. Its acknowledge has no reset and
+  // follows the synchronizer during core reset too, so a request already high when the reset ends
+  // is acknowledged without acting.
+  fbd_sync abort_request_sync (
+    .clk (clk),
+    .d   (abort_request),
+    .q   (abort_request_synced)
+  );
+
+  always_ff @(posedge clk) begin
+    abort_ack <= abort_request_synced;
+  end
+
+  assign abort = abort_request_synced & ~abort_ack & ~core_reset;
+
   // ctrl crossing, a value is applied after two equal samples
   fbd_sync #(.WIDTH(4)) ctrl_sync (
     .clk (clk),
diff --git a/tb/fbd_tb.sv b/tb/fbd_tb.sv
index 5d5ec41..1922ae9 100644
--- a/tb/fbd_tb.sv
+++ b/tb/fbd_tb.sv
@@ -15,6 +15,13 @@ module fbd_tb;
   localparam int FAILURE_LIMIT = 20;
   localparam int WORKLOAD_WINDOW_TILES = 120;
 
+  // An abort request rises with the write's reg_ack and the core acts within about four core
+  // cycles. The whole four-phase handshake is over within 8 reg_clk cycles. Under random
+  // traffic a tile may be killed while the bench marks the two oldest tiles over this window,
+  // which also covers an abort held behind the handshake of the one before.
+  localparam int ABORT_SETTLE_REG_CYCLES = 8;
+  localparam int ABORT_WINDOW_CYCLES = 80;
+
   // a p-plane segment of row 0 that completes in a tile's last beat reaches the pixel port
   // p + 19 cycles later at an idle block (7 to the stream, 3 to the first plane, then the
   // remaining planes, 3 to the bank write and 7 to the beat)
@@ -136,6 +143,14 @@ module fbd_tb;
   bit [127:0] held_data;
   bit held_last;
   int tiles_checked;
+  int hold_tile;
+  int hold_after;
+
+  // aborts
+  int abort_group;
+  longint abort_window_end;
+  int abort_assigned;
+  int tiles_killed;
   longint completion_cycle [$];
   longint previous_completion;
   longint burst_stall_cycles;
@@ -217,6 +232,12 @@ module fbd_tb;
     held_data = 0;
     held_last = 0;
     tiles_checked = 0;
+    hold_tile = -1;
+    hold_after = 0;
+    abort_group = 0;
+    abort_window_end = -1;
+    abort_assigned = 0;
+    tiles_killed = 0;
     previous_completion = -1;
     burst_stall_cycles = 0;
     source_waiting = 0;
@@ -348,7 +369,13 @@ module fbd_tb;
         matching[index] = 1;
       end
     end
-    if (matching == 0) begin
+    if (matching != 0) begin
+      tile.beats_exact++;
+    end
+    if (pixel_data == 0) begin
+      tile.beats_zero++;
+    end
+    if (matching == 0 && tile.abort_mode == ABORT_NONE) begin
       int index = 0;
       while (!receive_matches[index] && index < 7) begin
         index++;
@@ -363,6 +390,8 @@ module fbd_tb;
           break;
         end
       end
+    end
+    if (matching == 0) begin
       matching = receive_matches;
     end
     receive_matches = matching;
@@ -378,8 +407,12 @@ module fbd_tb;
       void'(expected_q.pop_front());
       tiles_checked++;
       completion_cycle.push_back(cycle);
-      // a tile cut by an early burst_last has no latency bound
-      if (measure_latency && tile.last_accept_cycle >= 0 && tile.beats.size() >= tile.expected_beats) begin
+      if (tile.abort_mode != ABORT_NONE) begin
+        judge_abort(tile);
+      end
+      // a tile cut by an early burst_last, or killed, has no latency bound
+      if (measure_latency && tile.last_accept_cycle >= 0 && tile.beats.size() >= tile.expected_beats &&
+          tile.abort_mode == ABORT_NONE) begin
         int latency = int'(tile.first_valid_cycle - tile.last_accept_cycle);
         if (report_latency) begin
           $display("latency of %s: %0d cycles", tile.kind, latency);
@@ -404,6 +437,46 @@ module fbd_tb;
     end
   endfunction
 
+  // a killed tile still sends 16 beats, and its data need not be the decoded pixels
+  function automatic void judge_abort(fbd_tile tile);
+    bit killed = tile.beats_exact != 16;
+    string outcome = $sformatf("tile %0d (%s): %0d of 16 beats exact, %0d zero", tile.id, tile.kind, tile.beats_exact,
+                               tile.beats_zero);
+    case (tile.abort_mode)
+      ABORT_KILLED: begin
+        if (!killed) begin
+          fail({outcome, ", but the abort should have killed it"});
+        end
+      end
+      ABORT_ZERO: begin
+        if (tile.beats_zero != 16) begin
+          fail({outcome, ", but a tile killed before its payload should send zeros"});
+        end
+      end
+      ABORT_ZERO_OR_NONE: begin
+        if (killed && tile.beats_zero != 16) begin
+          fail({outcome, ", neither decoded nor killed before its payload"});
+        end
+      end
+      default: begin
+      end
+    endcase
+    // Each killed tile takes its own abort among those whose window saw it. The windows and the
+    // tiles are both in order, so taking the earliest free one finds an assignment if any exists.
+    if (killed) begin
+      tiles_killed++;
+      if (tile.abort_group != 0) begin
+        int group = tile.abort_group > abort_assigned ? tile.abort_group : abort_assigned + 1;
+        if (group > tile.abort_last_group) begin
+          fail({outcome, $sformatf(", more tiles changed than aborts %0d to %0d", tile.abort_group,
+                                   tile.abort_last_group)});
+        end
+        abort_assigned = group;
+      end
+      $display("killed %s", outcome);
+    end
+  endfunction
+
   // core clock domain: reset, burst source, pixel receiver
   always @(posedge clk) begin
     cycle <= cycle + 1;
@@ -500,9 +573,27 @@ module fbd_tb;
       held_valid = pixel_valid && !pixel_ready;
       held_data = pixel_data;
       held_last = pixel_last;
+      // stop the receiver right after a chosen beat of a chosen tile
+      if (expected_q.size() > 0 && expected_q[0].id == hold_tile && receive_beat == hold_after) begin
+        pixel_hold = 1;
+        hold_tile = -1;
+      end
     end
     pixel_ready <= !pixel_hold && !random_percent(pixel_stall_percent);
 
+    // the tiles that an abort in flight may kill
+    if (cycle <= abort_window_end) begin
+      for (int n = 0; n < 2 && n < expected_q.size(); n++) begin
+        if (expected_q[n].abort_mode == ABORT_NONE) begin
+          expected_q[n].abort_mode = ABORT_MAY;
+          expected_q[n].abort_group = abort_group;
+        end
+        if (expected_q[n].abort_mode == ABORT_MAY) begin
+          expected_q[n].abort_last_group = abort_group;
+        end
+      end
+    end
+
     // watchdogs
     if (cycle > cycle_limit) begin
       fail($sformatf("watchdog: run longer than %0d core cycles", cycle_limit));
@@ -1798,12 +1889,12 @@ module fbd_tb;
     wait_reg(FLAG_VISIBLE_REG_CYCLES);
     reg_expect(1, 32'h0, "BUSY after the tiles left");
 
-    // ABORT is reserved: a COMMAND write under traffic changes nothing
+    // COMMAND bits other than ABORT change nothing under traffic
     for (int n = 0; n < 6; n++) begin
       send(random_tile("command under traffic", 1));
     end
     wait_mid_tile(first_beats_accepted + 2, 2);
-    register_write(2, 32'h1);
+    register_write(2, 32'hffff_fffe);
     reg_expect(2, 0, "COMMAND");
     drain(4000);
 
@@ -1822,6 +1913,252 @@ module fbd_tb;
     pixel_stall_percent = 0;
   endtask
 
+  // aborts
+  task automatic abort_write();
+    register_write(2, 32'h1);
+    wait_reg(ABORT_SETTLE_REG_CYCLES);
+  endtask
+
+  task automatic wait_paused(fbd_tile tile);
+    while (!(send_q.size() > 0 && send_q[0].id == tile.id && send_beat == tile.pause_beat && pause_count > 0)) begin
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic wait_held(fbd_tile tile, int beat);
+    hold_tile = tile.id;
+    hold_after = beat;
+    while (!(expected_q.size() > 0 && expected_q[0].id == tile.id && receive_beat == beat && pixel_valid &&
+             !pixel_ready)) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // a worst-case tile held at the port before payload beat pause - 2
+  function automatic fbd_tile paused_tile(string kind, int pause, abort_mode_t mode);
+    fbd_tile tile = worst_tile(kind, 1);
+    tile.pause_beat = pause;
+    tile.pause_cycles = 500;
+    tile.abort_mode = mode;
+    return tile;
+  endfunction
+
+  // an abort while a tile waits for its payload kills all 32 entries, and the tile behind decodes exactly
+  task automatic kill_before_payload(string where);
+    fbd_tile tile = paused_tile({"killed before payload ", where}, 2, ABORT_ZERO);
+    send(tile);
+    send(worst_tile({"behind killed ", where}, 1));
+    wait_paused(tile);
+    abort_write();
+    drain(4000);
+  endtask
+
+  task automatic run_abort();
+    fbd_tile tile;
+    fbd_tile next;
+    int pauses [4] = '{2, 5, 8, 11};
+
+    // no tile in flight: nothing is killed, now or later
+    abort_write();
+    for (int n = 0; n < 3; n++) begin
+      send(worst_tile("after idle abort", 1));
+    end
+    drain(4000);
+
+    // the oldest tile still arriving: entries not yet on the stream are killed, the rest decode,
+    // and the tiles behind keep the latency limit
+    measure_latency = 1;
+    foreach (pauses[n]) begin
+      tile = paused_tile($sformatf("killed before beat %0d", pauses[n]), pauses[n], n == 0 ? ABORT_ZERO : ABORT_KILLED);
+      send(tile);
+      send(worst_tile("behind killed", 1));
+      wait_paused(tile);
+      abort_write();
+      drain(4000);
+    end
+    measure_latency = 0;
+    $display("worst latency of the tiles behind killed tiles: %0d cycles", worst_latency);
+
+    // R2: six beats out and the seventh waiting with pixel_ready low
+    tile = paused_tile("killed while beat 7 waits", 8, ABORT_KILLED);
+    send(tile);
+    send(worst_tile("behind beat 7", 1));
+    wait_held(tile, 6);
+    abort_write();
+    @(negedge clk);
+    pixel_hold = 0;
+    drain(4000);
+
+    // a read of COMMAND with bit 0 set on reg_wdata kills nothing
+    tile = paused_tile("paused during a read of COMMAND", 2, ABORT_NONE);
+    send(tile);
+    wait_paused(tile);
+    @(negedge reg_clk);
+    reg_queue.push_back({1'b0, 4'd2, 32'd1});
+    while (reg_queue.size() != 0) begin
+      @(negedge reg_clk);
+    end
+    if (reg_result !== 0) begin
+      fail($sformatf("COMMAND reads %08x", reg_result));
+    end
+    wait_reg(ABORT_SETTLE_REG_CYCLES);
+    drain(4000);
+
+    // every row of the oldest tile read: with no other tile the abort does nothing
+    tile = worst_tile("leaving alone", 1);
+    send(tile);
+    wait_held(tile, 14);
+    abort_write();
+    send(worst_tile("after abort on leaving tile", 1));
+    @(negedge clk);
+    pixel_hold = 0;
+    drain(4000);
+
+    // and with a tile behind it, that tile is the oldest with rows to read
+    tile = worst_tile("leaving", 1);
+    next = paused_tile("killed behind leaving", 2, ABORT_ZERO);
+    send(tile);
+    send(next);
+    send(worst_tile("behind killed", 1));
+    wait_held(tile, 14);
+    wait_paused(next);
+    abort_write();
+    @(negedge clk);
+    pixel_hold = 0;
+    drain(4000);
+
+    // a second abort on a tile already killed changes nothing more
+    tile = paused_tile("killed twice", 2, ABORT_ZERO);
+    send(tile);
+    send(worst_tile("behind killed twice", 1));
+    wait_paused(tile);
+    @(negedge reg_clk);
+    reg_queue.push_back({1'b1, 4'd2, 32'd1});
+    reg_queue.push_back({1'b1, 4'd2, 32'd1});
+    while (reg_queue.size() != 0) begin
+      @(negedge reg_clk);
+    end
+    wait_reg(2 * ABORT_SETTLE_REG_CYCLES);
+    drain(4000);
+
+    // random traffic and stalls on both ports: each abort changes one of the two oldest tiles at most
+    for (int n = 0; n < 160; n++) begin
+      if (n % 20 == 0) begin
+        int gaps [4] = '{0, 10, 40, 80};
+        int stalls [4] = '{0, 10, 40, 80};
+        @(negedge clk);
+        burst_gap_percent = gaps[random_range(0, 3)];
+        pixel_stall_percent = stalls[random_range(0, 3)];
+      end
+      if (n % 5 == 2) begin
+        // half of the aborts wait for a block that holds no more than the arriving tile
+        if (random_percent(50)) begin
+          while (expected_q.size() > 1) begin
+            @(negedge clk);
+          end
+        end
+        @(negedge reg_clk);
+        abort_group++;
+        abort_window_end = cycle + ABORT_WINDOW_CYCLES;
+        reg_queue.push_back({1'b1, 4'd2, 32'd1});
+      end
+      tile = random_percent(30) ? worst_tile("random abort", 1) : random_tile("random abort", 1);
+      // a pause inside the tile often leaves the oldest tile still arriving when the abort acts
+      if (random_percent(50) && tile.beats.size() > 2) begin
+        tile.pause_beat = random_range(2, tile.beats.size() - 1);
+        tile.pause_cycles = random_range(10, 80);
+      end
+      send(tile);
+      while (send_q.size() > 4) begin
+        @(negedge clk);
+      end
+    end
+    drain(40000);
+    @(negedge clk);
+    burst_gap_percent = 0;
+    pixel_stall_percent = 0;
+    $display("%0d aborts under traffic, %0d tiles killed in the whole run", abort_group, tiles_killed);
+  endtask
+
+  // tiles in flight and a core reset with an abort written around it, then the first tile offered
+  // in the cycle that the reset ends and a register access at once
+  task automatic abort_around_core_reset(bit handshake_open, string where);
+    for (int n = 0; n < 6; n++) begin
+      send(random_tile({"before core reset, ", where}, 1));
+    end
+    wait_mid_tile(first_beats_accepted + 3, 3);
+    if (handshake_open) begin
+      core_reset(6);
+      @(negedge reg_clk);
+      reg_queue.push_back({1'b1, 4'd2, 32'd1});
+      while (!reg_ack) begin
+        @(negedge reg_clk);
+      end
+    end else begin
+      core_reset(3);
+      abort_write();
+    end
+    @(negedge clk);
+    send_q.push_back(worst_tile({"first after core reset, ", where}, 1));
+    core_release();
+    reg_queue.push_back({1'b0, 4'd1, 32'd0});
+    for (int n = 0; n < 3; n++) begin
+      send(random_tile({"after core reset, ", where}, 1));
+    end
+    drain(10000);
+    kill_before_payload({"after core reset, ", where});
+  endtask
+
+  task automatic run_abort_reset();
+    fbd_tile tile;
+
+    // an abort written during core reset, with the reset held past the handshake
+    abort_around_core_reset(0, "abort in reset");
+
+    // R4: the reset ends while the request is still high, before its acknowledge is back
+    abort_around_core_reset(1, "abort in handshake");
+
+    // finding 6: after an abort, each register reset of the reset_reg run kills nothing
+    kill_before_payload("before register resets");
+    run_reset_reg();
+
+    // an abort still crossing when the register reset comes may or may not act
+    tile = paused_tile("abort cut by register reset", 2, ABORT_ZERO_OR_NONE);
+    send(tile);
+    send(worst_tile("behind cut abort", 1));
+    wait_paused(tile);
+    @(negedge reg_clk);
+    reg_queue.push_back({1'b1, 4'd2, 32'd1});
+    while (!reg_ack) begin
+      @(negedge reg_clk);
+    end
+    reg_reset_request = 1;
+    wait_reg(5);
+    reg_queue.delete();
+    reg_reset_request = 0;
+    drain(4000);
+    kill_before_payload("after a cut abort");
+
+    // an abort raised during the register reset is performed in the first cycle after it
+    tile = paused_tile("killed after register reset", 2, ABORT_ZERO);
+    send(tile);
+    send(worst_tile("behind register reset abort", 1));
+    wait_paused(tile);
+    @(negedge reg_clk);
+    reg_reset_request = 1;
+    wait_reg(3);
+    reg_raise_in_reset = 1;
+    reg_queue.push_back({1'b1, 4'd2, 32'd1});
+    wait_reg(3);
+    reg_reset_request = 0;
+    while (reg_queue.size() != 0) begin
+      @(negedge reg_clk);
+    end
+    reg_raise_in_reset = 0;
+    wait_reg(ABORT_SETTLE_REG_CYCLES);
+    drain(4000);
+  endtask
+
   // vectors from the reference model: the bench decoder must agree with them, then the design with both
   logic [256:0] vector_burst [512];
   logic [128:0] vector_pixel [512];
@@ -2031,6 +2368,18 @@ module fbd_tb;
         cycle_limit = 60000;
         run_constant_alpha();
       end
+      // +abort_reset runs the abort_reset cases after the abort cases, to stay within twelve runs
+      "abort": begin
+        cycle_limit = $test$plusargs("abort_reset") ? 120000 : 60000;
+        run_abort();
+        if ($test$plusargs("abort_reset")) begin
+          run_abort_reset();
+        end
+      end
+      "abort_reset": begin
+        cycle_limit = 60000;
+        run_abort_reset();
+      end
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
diff --git a/tb/fbd_tb_pkg.sv b/tb/fbd_tb_pkg.sv
index fec2eb1..c23ebe4 100644
--- a/tb/fbd_tb_pkg.sv
+++ b/tb/fbd_tb_pkg.sv
@@ -7,6 +7,9 @@ package fbd_tb_pkg;
   localparam int FLAG_LENGTH = 2;
   localparam int FLAG_FRAMING = 3;
 
+  // what an abort may do to a tile: nothing, anything, or turn every beat to zero
+  typedef enum int {ABORT_NONE, ABORT_MAY, ABORT_KILLED, ABORT_ZERO, ABORT_ZERO_OR_NONE} abort_mode_t;
+
   // xorshift generator, so that a seed gives the same run on every simulator
   bit [31:0] random_state;
 
@@ -167,6 +170,13 @@ package fbd_tb_pkg;
     int expected_latency;
     bit exact_latency;
 
+    // abort outcome, judged when the 16th beat is taken
+    abort_mode_t abort_mode;
+    int abort_group;
+    int abort_last_group;
+    int beats_exact;
+    int beats_zero;
+
     function new(int number, string name);
       id = number;
       kind = name;
@@ -181,6 +191,11 @@ package fbd_tb_pkg;
       pause_cycles = 0;
       expected_latency = -1;
       exact_latency = 0;
+      abort_mode = ABORT_NONE;
+      abort_group = 0;
+      abort_last_group = 0;
+      beats_exact = 0;
+      beats_zero = 0;
       flags = 0;
       for (int s = 0; s < 32; s++) begin
         header[s] = 0;
diff --git a/tests/cases/make_cases.py b/tests/cases/make_cases.py
index 5460b51..dcf7c28 100644
--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -222,7 +222,7 @@ def write_case(name, tiles):
     words = [len(tiles)]
     generated = GENERATED
     if revision_dependent(tiles):
-        generated = GENERATED.replace(", do not edit", f" for revision {codec.REVISION}, do not edit")
+        generated = GENERATED.replace(", do not edit", f" for revision {codec.decoding()}, do not edit")
     for tile in tiles:
         decoded = codec.decode_tile(tile.beats, tile.transform, tile.pixel_format)
         for word, is_last in zip(tile.beats, tile.last):
