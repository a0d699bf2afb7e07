Release 2.1: range_error on a row whose first group lies on or past the
last column, in the reference model, its cases and tests, and the testbench.
The bench reads the cases of the copy, or the folder that +cases= names.
Applied by make to a copy of the sources after the RTL patch.

--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -344,8 +344,8 @@ def case_rightedge(lanes):
     pitch = fit_pitch(3, out_width, lanes)
 
     # A strip of one output row, then a strip that lies entirely within 1/16
-    # pixel past its last column. Both source widths leave bit 1 of
-    # src_beats_m1 clear (40 and 48 pixels).
+    # pixel past its last column, whose row starts set range_error. Both
+    # source widths leave bit 1 of src_beats_m1 clear (40 and 48 pixels).
     single = area_fields(1, x0=0.3, y0=0.6, dxdx=1.1, dydy=1.0)
     beyond = area_fields(5, x0=47 + 1000 / ONE, y0=0.4, dxdx=1.0, dydy=1.0)
 
@@ -363,9 +363,61 @@ def case_rightedge(lanes):
     ]
     source = source_beats(rng, 40, 3, slope_x=17, slope_y=41) + source_beats(rng, 48, 6, slope_x=27, slope_y=13)
     mesh = mesh_entries(pitch, 1, point_single) + mesh_entries(pitch, 5, point_beyond)
+    return records, source, mesh, lanes, 1
+
+
+def case_rightinside(lanes):
+    rng = random.Random(115)
+    out_width = fit_width(48, lanes)
+    pitch = fit_pitch(3, out_width, lanes)
+
+    # The first strip's rows start one unit of 2^-14 left of the last column.
+    # Mesh dx makes the raw position rise by 8 units per output pixel up to
+    # pixel 32 and fall by 8 after it, so the later groups pass the edge and
+    # then move left while staying past it, and the flag stays clear.
+    near = area_fields(2, x0=47 - 1 / ONE, y0=0.4, dxdx=1.0, dydy=1.0)
+
+    # Rows of the second strip start in columns 45, 43, 41 and 39, and group 1
+    # of output row 0 lies exactly on the last column
+    inside = area_fields(4, x0=47 - lanes / 4, y0=0.3, dxdx=0.25, dxdy=-2.0, dydy=1.0)
+
+    def point_near(i, j):
+        return (0, -2047, -4096)[i], noise(rng, 8)
+
+    def point_inside(i, j):
+        return 0, noise(rng, 8)
+
+    records = [
+        strip_record(48, 4, out_width, 2, pitch, lanes, near),
+        strip_record(48, 6, out_width, 4, pitch, lanes, inside),
+    ]
+    source = source_beats(rng, 48, 4, slope_x=23, slope_y=31) + source_beats(rng, 48, 6, slope_x=11, slope_y=19)
+    mesh = mesh_entries(pitch, 2, point_near) + mesh_entries(pitch, 4, point_inside)
     return records, source, mesh, lanes, 0
 
 
+def case_rightcolumn(lanes):
+    rng = random.Random(116)
+    out_width, out_rows, src_width, src_rows = fit_width(24, lanes), 6, 512, 8
+    pitch = fit_pitch(2, out_width, lanes)
+
+    # Every row starts exactly on the last column, the only rule that sets
+    # range_error here. src_beats_m1 is all ones, so that a bit of the column
+    # comparison stuck at 0 shows. y rises by 0.75 pixel from the first group
+    # of a row to its last, so the last group of output row 0 is the first to
+    # read source row 2.
+    dydx = 0.75 / (out_width - lanes)
+    area = area_fields(out_rows, x0=src_width - 1, y0=0.3, dxdx=0.25, dydx=dydx, dydy=1.0)
+
+    def point(i, j):
+        return 0, 0
+
+    records = [strip_record(src_width, src_rows, out_width, out_rows, pitch, lanes, area)]
+    source = source_beats(rng, src_width, src_rows, slope_x=7, slope_y=43)
+    mesh = mesh_entries(pitch, out_rows, point)
+    return records, source, mesh, lanes, 1
+
+
 def case_overlap(lanes):
     rng = random.Random(113)
     out_width, out_rows, src_width, src_rows = fit_width(192, lanes), 48, 64, 52
@@ -456,6 +508,8 @@ CASES = {
     "extent": case_extent,
     "sequence": case_sequence,
     "rightedge": case_rightedge,
+    "rightinside": case_rightinside,
+    "rightcolumn": case_rightcolumn,
     "overlap": case_overlap,
     "multistrip": case_multistrip,
 }
@@ -509,6 +563,21 @@ def rows_per_pair(result):
     return [counts[pair] for pair in pairs[1:-1]]
 
 
+def other_range_errors(records, result):
+    # Rules of range_error other than a row start on or past the last column
+    found = set()
+    if any(model.decode_record(record)["dxdx"] > model.MAX_LANE_STEP for record in records):
+        found.add("lane step above 2.0")
+    for previous, group in zip([None] + result.groups, result.groups):
+        if group.y_raw < 0:
+            found.add("y below zero")
+        if group.row_first and group.x_raw < 0:
+            found.add("x below zero")
+        if not group.row_first and not previous.x <= group.x_raw <= previous.x + model.MAX_STEP:
+            found.add("step clamp")
+    return sorted(found)
+
+
 def beat_range(group, lanes, src_width):
     # Beats from the group's first pixel to its last lane's right neighbour
     last = min(((group.x + (lanes - 1) * group.lane_step) >> model.FRACTION_BITS) + 1, src_width - 1)
@@ -615,20 +684,57 @@ def check_properties(name, records, result, expected_status):
             "lane step clamp": any(group.lane_step == model.MAX_LANE_STEP for group in groups),
         }
         problems += [f"no {label}" for label, present in checks.items() if not present]
-    if name == "rightedge":
+    if name in ("rightedge", "rightinside", "rightcolumn"):
         limit = {strip.index: (strip.src_width - 1) << model.FRACTION_BITS for strip in strips}
         groups = result.groups
+        starts = [group for group in groups if group.row_first]
+        later = [group for group in groups if not group.row_first]
+        lane_clamped = any(
+            strips[group.strip].last_beat & 2 == 0 and lane.ix == strips[group.strip].src_width - 1
+            and group.x + index * group.lane_step > limit[group.strip]
+            for group in groups for index, lane in enumerate(group.lanes))
+        moving_left = any(
+            group.group and limit[group.strip] < group.x_raw < previous.x_raw <= limit[group.strip] + ONE // 16
+            for previous, group in zip(groups, groups[1:]))
+        other = other_range_errors(records, result)
+        if other:
+            problems.append(f"range_error also from {', '.join(other)}")
+    if name == "rightedge":
         checks = {
             "strip of one output row": any(strip.out_rows == 1 for strip in strips),
-            "lane clamped at the last column of a source with src_beats_m1 bit 1 clear": any(
-                strips[group.strip].last_beat & 2 == 0 and lane.ix == strips[group.strip].src_width - 1
-                and group.x + index * group.lane_step > limit[group.strip]
-                for group in groups for index, lane in enumerate(group.lanes)),
-            "position moving left within 1/16 pixel past the last column": any(
-                group.group and limit[group.strip] < group.x_raw < previous.x_raw <= limit[group.strip] + ONE // 16
-                for previous, group in zip(groups, groups[1:])),
+            "lane clamped at the last column of a source with src_beats_m1 bit 1 clear": lane_clamped,
+            "position moving left within 1/16 pixel past the last column": moving_left,
+            "row start past the last column": any(group.x_raw > limit[group.strip] for group in starts),
+        }
+        problems += [f"no {label}" for label, present in checks.items() if not present]
+    if name == "rightinside":
+        # A row start whose column index is one bit away from the last
+        # column's shows a comparison that is wrong in that bit
+        columns = {(group.strip, group.x_raw >> model.FRACTION_BITS) for group in starts}
+        near_columns = all(
+            any((strip.index, (strip.src_width - 1) ^ (1 << bit)) in columns for strip in strips)
+            for bit in range(4))
+        checks = {
+            "row start one unit of 2^-14 left of the last column": any(
+                group.x_raw == limit[group.strip] - 1 for group in starts),
+            "row starts in the columns one index bit away from the last, for bits 0 to 3": near_columns,
+            "later group exactly on the last column": any(group.x_raw == limit[group.strip] for group in later),
+            "lane clamped at the last column of a source with src_beats_m1 bit 1 clear": lane_clamped,
+            "position moving left within 1/16 pixel past the last column": moving_left,
+        }
+        problems += [f"no {label}" for label, present in checks.items() if not present]
+        if any(group.x_raw >= limit[group.strip] for group in starts):
+            problems.append("a row starts on or past the last column")
+    if name == "rightcolumn":
+        reading_row_2 = [group for group in groups if group.row - strips[group.strip].row_base >= 1]
+        checks = {
+            "single strip with src_beats_m1 all ones": len(strips) == 1 and strips[0].last_beat == 63,
+            "last group of output row 0 as the first to read source row 2": bool(reading_row_2)
+                and reading_row_2[0].out_row == 0 and reading_row_2[0].group == strips[0].out_groups - 1,
         }
         problems += [f"no {label}" for label, present in checks.items() if not present]
+        if not all(group.x_raw == limit[group.strip] for group in starts):
+            problems.append("a row starts off the last column")
     if name == "multistrip" and len(strips) != 4:
         problems.append(f"{len(strips)} strips, four intended")
     if name == "overlap":
--- a/model/pse_model.py
+++ b/model/pse_model.py
@@ -367,10 +367,12 @@ def run(records, source, mesh, lanes=8):
                 x_raw = area.x0 + a * area.dxdy + x * area.dxdx + mesh_x
                 y_raw = area.y0 + a * area.dydy + x * area.dydx + mesh_y
 
-                # Horizontal clamp
+                # Horizontal clamp. A row that starts on or past the last
+                # column is drawn from that column alone, which counts as a
+                # range error.
                 if g == 0:
                     x_clamped = min(max(x_raw, 0), x_limit)
-                    if x_raw < 0:
+                    if x_raw < 0 or x_raw >= x_limit:
                         status.range_error = True
                 else:
                     x_clamped = min(max(x_raw, x_previous), x_previous + MAX_STEP)
--- a/tb/moura_pse_tb.sv
+++ b/tb/moura_pse_tb.sv
@@ -34,6 +34,7 @@ module moura_pse_tb;
 
   // Record fields used by the bench
   localparam int NEW_STRIP_BIT     = 0;
+  localparam int SRC_BEATS_M1_LSB  = 1;
   localparam int OUT_GROUPS_M1_LSB = 17;
   localparam int OUT_ROWS_M1_LSB   = 25;
 
@@ -221,12 +222,15 @@ module moura_pse_tb;
   // LANES of the run, from +lanes=N or else from the first case loaded
   int run_lanes = 0;
 
+  // Release 2.1's cases, in the copy that make writes, or +cases=PATH/
+  string case_folder = "build/moura_pse_eco2/source/tests/cases/";
+
   task automatic load_case(input string name);
     string folder;
     int    started;
     int    crossings;
     bit    bad_record;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_folder, name, "/"};
     for (int i = 0; i < 8; i++) begin
       case_meta[i] = '1;
     end
@@ -1101,6 +1105,18 @@ module moura_pse_tb;
     run_case("meshwrap", 1'b0);
   endtask
 
+  // A row that starts on or past the last column sets range_error, and a
+  // later group at the edge sets nothing. The flag of each case is stated
+  // here, so a case folder written before that rule fails.
+  task automatic run_edge_case(input string name, input bit range_expected);
+    load_case(name);
+    if (case_sticky[0] !== range_expected) begin
+      report_error($sformatf("case %s: meta.hex holds range_error %0b, expected %0b",
+                             name, case_sticky[0], range_expected));
+    end
+    run_case(name, 1'b0);
+  endtask
+
   task automatic test_areas_edges();
     power_on_reset();
     run_case("areas", 1'b0);
@@ -1115,7 +1131,15 @@ module moura_pse_tb;
     control_point();
     core_reset(4, 1'b0, "");
     ring_idle(4);
-    run_case("rightedge", 1'b0);
+    run_edge_case("rightedge", 1'b1);
+    control_point();
+    core_reset(4, 1'b0, "");
+    ring_idle(4);
+    run_edge_case("rightinside", 1'b0);
+    control_point();
+    core_reset(4, 1'b0, "");
+    ring_idle(4);
+    run_edge_case("rightcolumn", 1'b1);
   endtask
 
   // ==========================================================================
@@ -1144,6 +1168,29 @@ module moura_pse_tb;
     check_final_status(case_sticky, where);
   endtask
 
+  // The stage before the step clamp has no reset and keeps its group through
+  // a core reset. The source stops inside row 2, which the last group of
+  // output row 0 is the first to read, so the window waits there. With the
+  // eight queue entries and the step-clamp stage full, the stage before them
+  // holds group 12, the first of output row 3 at four groups a row, and every
+  // row of the case starts on the last column.
+  task automatic reset_after_edge_row();
+    longint mark;
+    int     beats_per_row;
+    load_case("rightcolumn");
+    beats_per_row = int'(case_ring[0][SRC_BEATS_M1_LSB +: 6]) + 1;
+    queue_case("rightcolumn before core reset 6");
+    mark = source_accepted;
+    ring_send(record_of(0), "rightcolumn record 0", 6);
+    wait_accepted(mark + 2 * beats_per_row + beats_per_row / 2, "core reset 6");
+    source_pause = 1'b1;
+    repeat (200) control_point();
+    $display("INFO core reset 6: after a row start on the last column, with the source held inside row 2");
+    core_reset(4, 1'b1, "rightcolumn after core reset 6");
+    source_pause = 1'b0;
+    resend_and_check("rightcolumn after core reset 6");
+  endtask
+
   task automatic test_reset_core();
     longint     mark;
     logic [7:0] status;
@@ -1212,6 +1259,9 @@ module moura_pse_tb;
     source_pause = 1'b0;
     resend_and_check("areas after core reset 5");
 
+    // Row start on the last column held through a core reset
+    reset_after_edge_row();
+
     // Updates at the first three ring_clk edges after a core reset
     updates_after_core_reset();
   endtask
@@ -1607,6 +1657,12 @@ module moura_pse_tb;
     if (!$value$plusargs("lanes=%d", run_lanes)) begin
       run_lanes = 0;
     end
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "build/moura_pse_eco2/source/tests/cases/";
+    end
+    if (case_folder.len() > 0 && case_folder[case_folder.len()-1] != "/") begin
+      case_folder = {case_folder, "/"};
+    end
     random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
     if (random_state == 0) begin
       random_state = 32'h1;
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -3,6 +3,7 @@
 # ============================================================================
 
 import filecmp
+import hashlib
 import random
 import shutil
 import sys
@@ -173,16 +174,59 @@ def test_step_clamp():
 def test_right_edge_moving_left():
     source = ramp_source(16, 2)
     limit = 15 * ONE
-    # dx of -1/64 pixel at point 1 moves group 1 left by 64 units, still past the edge
+    # dx of -1/64 pixel at point 1 moves group 1 left by 64 units, still past
+    # the edge. The row starts past the last column, which sets range_error.
     mesh = flat_mesh(2, 1, {(1, 0): (-1, 0), (1, 1): (-1, 0)})
     result = run([strip_fields(16, 2, 16, 1, 2, x0=limit + 1000, dxdx=0)], source, mesh)
     first, second = result.groups
     assert first.x_raw == limit + 1000 and second.x_raw == limit + 936
     assert first.x == limit and second.x == limit and first.step == 0
     assert all((lane.ix, lane.wx) == (15, 0) for lane in first.lanes + second.lanes)
+    assert result.status.bits() == 1
+
+
+def test_later_groups_past_edge_moving_left():
+    source = ramp_source(16, 2)
+    limit = 15 * ONE
+    # x_raw rises by 8 units per pixel up to pixel 32 and falls by 8 after it
+    mesh = flat_mesh(3, 1, {(1, 0): (-2047, 0), (1, 1): (-2047, 0), (2, 0): (-4096, 0), (2, 1): (-4096, 0)})
+    result = run([strip_fields(16, 2, 48, 1, 3, x0=limit - 1)], source, mesh)
+    assert [group.x_raw - limit for group in result.groups] == [-1, 63, 127, 191, 255, 191]
+    assert [group.x for group in result.groups] == [limit - 1] + [limit] * 5
+    assert [(lane.ix, lane.wx) for lane in result.groups[0].lanes[:2]] == [(14, 31), (15, 0)]
     assert result.status.bits() == 0
 
 
+# Row starts around the last column (15) of a 16-pixel source, with group 1
+# two pixels to the right
+@pytest.mark.parametrize("offset, status", [
+    (-2 * ONE, 0),      # later group exactly on the last column
+    (-ONE, 0),          # later group past it
+    (-1, 0),
+    (0, 1),
+    (1, 1),
+    (3 * ONE, 1),
+])
+def test_row_start_at_last_column(offset, status):
+    source = ramp_source(16, 2)
+    limit = 15 * ONE
+    result = run([strip_fields(16, 2, 16, 1, 2, x0=limit + offset, dxdx=ONE // 4)], source, flat_mesh(2, 1))
+    first, second = result.groups
+    assert first.x == min(limit + offset, limit)
+    assert second.x_raw == limit + offset + 2 * ONE and second.x == limit
+    assert result.status.bits() == status
+    if offset >= 0:
+        assert all((lane.ix, lane.wx) == (15, 0) for lane in first.lanes)
+
+
+@pytest.mark.parametrize("dxdy, status", [(ONE, 1), (ONE - 1, 0)])
+def test_later_row_start_on_last_column(dxdy, status):
+    source = ramp_source(16, 3)
+    result = run([strip_fields(16, 3, 8, 2, 2, x0=14 * ONE, dxdy=dxdy)], source, flat_mesh(2, 2))
+    assert [group.x_raw for group in result.groups] == [14 * ONE, 14 * ONE + dxdy]
+    assert result.status.bits() == status
+
+
 def test_lane_step_clamp():
     source = ramp_source(64, 2)
     result = run([strip_fields(64, 2, 8, 1, 2, dxdx=ONE * 5 // 2)], source, flat_mesh(2, 1))
@@ -385,10 +429,67 @@ def test_intent_check_fails(name):
     # Every case's intent checks reject the data of another case
     other = "workload" if name == "tiny" else "tiny"
     records, _source, _mesh, result, _status = make_cases.build(other, 8)
-    intended = {"edges": 1, "extent": 2, "sequence": 4}.get(name, 0)
+    intended = {"edges": 1, "extent": 2, "sequence": 4, "rightedge": 1, "rightcolumn": 1}.get(name, 0)
     assert make_cases.check_properties(name, records, result, intended)
 
 
+@pytest.mark.parametrize("name, other", [
+    ("rightedge", "rightcolumn"),
+    ("rightcolumn", "rightedge"),
+    ("rightinside", "rightedge"),
+    ("rightinside", "rightcolumn"),
+    ("rightcolumn", "edges"),
+])
+def test_right_edge_checks_fail(name, other):
+    # With the status of the data intended, the right-edge checks alone must
+    # reject the data of another case
+    records, _source, _mesh, result, status = make_cases.build(other, 6)
+    problems = make_cases.check_properties(name, records, result, status)
+    assert problems and not any(problem.startswith("status") for problem in problems)
+
+
+# Cases that the right-edge rule leaves as they were before it, by the first
+# 16 hex digits of the SHA-256 over their files at the LANES default
+KEPT_CASES = {
+    "areas":           "f58135912de8b02a",
+    "backtrack":       "e9bd9bd4c281fd3c",
+    "downscale":       "0140657637c4ae7a",
+    "edges":           "f7aa7d6677531c77",
+    "extent":          "0bb278e582111aa0",
+    "lanes6_stripes":  "6e01eee805bed8ee",
+    "lanes6_warp":     "1cab06699197acce",
+    "lanes7_stripes":  "a760c5acf1e940bc",
+    "lanes7_warp":     "644024eaafb3fa41",
+    "magnify":         "b49b0bff5b9db449",
+    "meshwrap":        "0d167b3d585fcc7d",
+    "multistrip":      "b94e562d6fb10153",
+    "overlap":         "c5e8c978ee279466",
+    "sequence":        "d2a7484dba6e4797",
+    "stripes":         "68003433adb035f9",
+    "tiny":            "c3cc2289ed65d6a0",
+    "workload":        "1b5c439499866ecc",
+}
+RIGHTEDGE_BEFORE = "4f497bf023fed006"
+RIGHT_EDGE_CASES = ("rightedge", "rightinside", "rightcolumn")
+
+
+def case_digest(folder):
+    digest = hashlib.sha256()
+    for path in sorted(Path(folder).iterdir()):
+        digest.update(path.name.encode() + b"\0" + path.read_bytes())
+    return digest.hexdigest()[:16]
+
+
+def test_cases_kept(tmp_path):
+    # Generated here and as the tree holds them, the cases other than the
+    # right-edge ones are those written before the rule
+    assert set(make_cases.CASES) | set(make_cases.EXTRA_CASES) == set(KEPT_CASES) | set(RIGHT_EDGE_CASES)
+    assert make_cases.main(["--out", str(tmp_path)]) == 0
+    assert {name: case_digest(tmp_path / name) for name in KEPT_CASES} == KEPT_CASES
+    assert {name: case_digest(CASES / name) for name in KEPT_CASES} == KEPT_CASES
+    assert case_digest(tmp_path / "rightedge") != RIGHTEDGE_BEFORE
+
+
 def test_stale_case_detected(tmp_path):
     copy = tmp_path / "cases"
     shutil.copytree(CASES, copy)
