// ============================================================================
// rbf_top_tb.sv    Self-checking testbench of the beamformer top
// ============================================================================

`timescale 1ns/1ps

module rbf_top_tb;

  // ==========================================================================
  // Sizes and record codes
  // ==========================================================================

  localparam int STIM_MAX  = 32768;
  localparam int TABLE_MAX = 8192;
  localparam int EXP_MAX   = 65536;
  localparam int ALT_MAX   = 32768;
  localparam int SEG_MAX   = 64;
  localparam int EVENT_MAX = 2048;
  localparam int GROUP_MAX = 2048;
  localparam int FORK_MAX  = 256;
  localparam int RUN_MAX   = 4096;

  localparam logic [7:0] REC_CONFIG     = 8'h01;
  localparam logic [7:0] REC_SEGMENT    = 8'h10;
  localparam logic [7:0] REC_LINE       = 8'h20;
  localparam logic [7:0] REC_RESET      = 8'h21;
  localparam logic [7:0] REC_RESET_TIME = 8'h22;
  localparam logic [7:0] REC_FORK       = 8'h28;
  localparam logic [7:0] REC_GROUP      = 8'h30;
  localparam logic [7:0] REC_VECTOR     = 8'h31;
  localparam logic [7:0] REC_END        = 8'hFF;

  localparam int EV_LINE  = 0;
  localparam int EV_RESET = 1;

  // Expected value of a sample that the specification leaves unspecified: a beam out of the
  // legal delay range. No sample can take it, since every magnitude is at most 19,456.
  localparam logic [15:0] UNSPECIFIED = 16'h8000;

  // ==========================================================================
  // Clocks and the design
  // ==========================================================================

  real core_period;
  real cmd_period;
  real cmd_phase;

  logic        core_clk;
  logic        cmd_clk;
  logic        core_rst_n;
  logic        cmd_rst_n;
  logic [63:0] elem_data;
  logic [2:0]  elem_patch;
  logic        elem_line;
  logic        cmd_valid;
  logic [15:0] cmd_data;
  wire         smp_valid;
  wire  [5:0]  smp_tag;
  wire  [15:0] smp_data;
  wire  [19:0] scan_out;

  rbf_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_clk    (cmd_clk),
    .cmd_rst_n  (cmd_rst_n),
    .elem_data  (elem_data),
    .elem_patch (elem_patch),
    .elem_line  (elem_line),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .smp_valid  (smp_valid),
    .smp_tag    (smp_tag),
    .smp_data   (smp_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Scenario data
  // ==========================================================================

  string       test_name;
  string       vector_dir;
  logic [63:0] stim      [0:STIM_MAX-1];
  logic [63:0] table_rom [0:TABLE_MAX-1];
  logic [15:0] expected  [0:EXP_MAX-1];
  logic [15:0] alternate [0:ALT_MAX-1];

  int start_n;
  int core_init_ps;
  int cmd_init_ps;
  int max_cycles;
  int figure_frames;
  int segment_total;
  int table_ticks;
  int sample_total;
  int period_fs;

  int seg_offset [0:SEG_MAX-1];
  int seg_first  [0:SEG_MAX-1];
  int seg_count  [0:SEG_MAX-1];
  int seg_least  [0:SEG_MAX-1];

  int ev_kind   [0:EVENT_MAX-1];
  int ev_seg    [0:EVENT_MAX-1];
  int ev_rel    [0:EVENT_MAX-1];
  int ev_offset [0:EVENT_MAX-1];
  int ev_length [0:EVENT_MAX-1];
  int ev_total;

  int grp_kind  [0:GROUP_MAX-1];
  int grp_seg   [0:GROUP_MAX-1];
  int grp_rel   [0:GROUP_MAX-1];
  int grp_first [0:GROUP_MAX-1];
  int grp_count [0:GROUP_MAX-1];
  int grp_total;
  logic [17:0] vec [0:STIM_MAX-1];
  int vec_total;

  int run_fork  [0:RUN_MAX-1];
  int run_first [0:RUN_MAX-1];
  int run_count [0:RUN_MAX-1];
  int run_alt   [0:RUN_MAX-1];
  int run_total;

  task automatic load_scenario();
    string path;
    int index;
    int seg;
    int seg_field;
    bit fork_half;
    logic [7:0] kind;
    logic [23:0] a;
    logic [31:0] b;

    for (int i = 0; i < STIM_MAX; i++) stim[i] = {8'hFF, 56'd0};
    path = {vector_dir, test_name, "_stim.hex"};
    $readmemh(path, stim);
    $readmemh({vector_dir, "ticks.hex"}, table_rom);
    path = {vector_dir, test_name, "_exp.hex"};
    $readmemh(path, expected);
    path = {vector_dir, test_name, "_alt.hex"};
    $readmemh(path, alternate);

    ev_total  = 0;
    grp_total = 0;
    vec_total = 0;
    run_total = 0;
    seg_field = 0;
    fork_half = 1'b0;
    index = 0;
    forever begin
      {kind, a, b} = stim[index];
      index++;
      if (kind === REC_END || index >= STIM_MAX) break;
      case (kind)
        REC_CONFIG: begin
          case (a)
            1: start_n       = b;
            2: core_init_ps  = b;
            3: cmd_init_ps   = b;
            4: max_cycles    = b;
            5: figure_frames = b;
            6: segment_total = b;
            7: cmd_phase     = b / 1000.0;
            8: table_ticks   = b;
            9: sample_total  = b;
            10: period_fs    = b;
            default: ;
          endcase
        end
        REC_SEGMENT: begin
          seg = a;
          case (seg_field)
            0: seg_offset[seg] = b;
            1: seg_first[seg]  = b;
            2: seg_count[seg]  = b;
            default: seg_least[seg] = b;
          endcase
          seg_field = (seg_field + 1) % 4;
        end
        REC_LINE: begin
          ev_kind[ev_total] = EV_LINE;
          ev_seg[ev_total]  = a;
          ev_rel[ev_total]  = $signed(b);
          ev_total++;
        end
        REC_RESET: begin
          ev_kind[ev_total] = EV_RESET;
          ev_seg[ev_total]  = a;
          ev_rel[ev_total]  = $signed(b);
        end
        REC_RESET_TIME: begin
          ev_offset[ev_total] = a;
          ev_length[ev_total] = b;
          ev_total++;
        end
        REC_FORK: begin
          if (!fork_half) begin
            run_fork[run_total]  = a;
            run_first[run_total] = b;
          end else begin
            run_count[run_total] = b;
            run_alt[run_total]   = run_total == 0 ? 0 : run_alt[run_total-1] + run_count[run_total-1];
            run_total++;
          end
          fork_half = !fork_half;
        end
        REC_GROUP: begin
          grp_kind[grp_total]  = a[23:20];
          grp_seg[grp_total]   = a[19:0];
          grp_rel[grp_total]   = $signed(b);
          grp_first[grp_total] = vec_total;
          grp_count[grp_total] = 0;
          grp_total++;
        end
        REC_VECTOR: begin
          vec[vec_total] = {a[1:0], b[15:0]};
          vec_total++;
          grp_count[grp_total-1]++;
        end
        default: begin
          $display("BENCH FAIL: unknown record %h in the stimulus of %s", stim[index-1], test_name);
          $finish;
        end
      endcase
    end
    if (segment_total == 0 || sample_total == 0) begin
      $display("BENCH FAIL: no scenario data for test %s", test_name);
      $finish;
    end
    // Command timing is planned against core_clk edges, so the vectors hold only for the
    // period they were made for.
    if (period_fs != $rtoi(core_period * 1.0e6 + 0.5)) begin
      $display("BENCH FAIL: period %0.4f ns, the vectors of %s were made for %0d fs", core_period,
               test_name, period_fs);
      $finish;
    end
  endtask

  // ==========================================================================
  // Failure report
  // ==========================================================================

  int errors;
  int core_cycle;
  bit stimulus_ready = 1'b0;
  bit running;
  bit trace;

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL: %s (test %s, core cycle %0d, time %0.3f ns)", what, test_name,
             core_cycle, $realtime);
    if (errors >= 4) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    longint edge_count;
    realtime next;
    core_clk = 1'b0;
    edge_count = 0;
    wait (stimulus_ready);
    forever begin
      edge_count++;
      next = edge_count * core_period / 2.0;
      #(next - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : cmd_clock
    longint edge_count;
    realtime next;
    cmd_clk = 1'b0;
    cmd_period = 4.0;
    edge_count = 0;
    wait (stimulus_ready);
    forever begin
      next = cmd_phase + edge_count * cmd_period / 2.0;
      #(next - $realtime);
      cmd_clk = ~cmd_clk;
      edge_count++;
    end
  end

  // ==========================================================================
  // Core side: resets, element bus and line marks
  // ==========================================================================

  int      seg;
  bit      base_valid;
  int      base;
  int      high_count;
  realtime reset_record_time;
  realtime reset_assert_time;
  realtime reset_release_time;
  int      ev_ptr;

  // Rising edges since core_rst_n last fell, and since it rose again
  int fall_edges = -1;
  int rise_edges = -1;

  always @(negedge core_rst_n) begin
    if (stimulus_ready) begin
      fall_edges = 0;
      rise_edges = 0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (fall_edges >= 0) fall_edges++;
    if (rise_edges >= 0 && core_rst_n) rise_edges++;
    if (trace && elem_line && elem_patch == 3'd0)
      $display("trace %0.3f core %0d mark", $realtime, core_cycle);
    if (trace && smp_valid && fall_edges > 0 && rise_edges == 0)
      $display("trace %0.3f core %0d sample on edge %0d after core_rst_n fell", $realtime,
               core_cycle, fall_edges);
    if (trace && smp_valid && !running)
      $display("trace %0.3f core %0d first sample", $realtime, core_cycle);
  end

  always @(posedge cmd_clk) begin
    if (trace && (cmd_valid || !cmd_rst_n))
      $display("trace %0.3f cmd rst_n %b valid %b data %h", $realtime, cmd_rst_n, cmd_valid, cmd_data);
  end

  task automatic start_reset(input int offset_ps, input int length_ps);
    reset_record_time  = $realtime;
    reset_assert_time  = $realtime + offset_ps / 1000.0;
    reset_release_time = reset_assert_time + length_ps / 1000.0;
    fork
      begin
        #(offset_ps / 1000.0);
        core_rst_n = 1'b0;
        #(length_ps / 1000.0);
        core_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic drive_core();
    realtime next_edge;
    int rel;
    bit high_next;
    bit line;
    int tick;
    int patch;

    next_edge = $realtime + core_period / 2.0;

    // reset of the next segment
    if (base_valid && ev_ptr < ev_total && ev_kind[ev_ptr] == EV_RESET && ev_seg[ev_ptr] == seg) begin
      rel = core_cycle + 1 - base;
      if (rel == ev_rel[ev_ptr]) begin
        start_reset(ev_offset[ev_ptr], ev_length[ev_ptr]);
        ev_ptr++;
        seg++;
        base_valid = 0;
        high_count = 0;
        reset_seen();
      end
    end

    // rising edges with core_rst_n high
    high_next = !(next_edge >= reset_assert_time && next_edge <= reset_release_time);
    if (high_next) begin
      high_count++;
      if (high_count == 1) begin
        base = core_cycle + start_n;
        base_valid = 1;
        release_seen();
      end
    end

    line = 1'b0;
    rel = core_cycle + 1 - base;
    while (base_valid && ev_ptr < ev_total && ev_kind[ev_ptr] == EV_LINE && ev_seg[ev_ptr] == seg
           && ev_rel[ev_ptr] <= rel) begin
      if (ev_rel[ev_ptr] < rel) fail("line mark passed over");
      line = 1'b1;
      ev_ptr++;
    end
    if (ev_ptr < ev_total && ev_seg[ev_ptr] < seg) fail("core event passed over");

    if (base_valid && rel >= 0) begin
      tick  = rel / 8;
      patch = rel % 8;
      elem_patch = patch[2:0];
      elem_data  = table_rom[((tick + seg_offset[seg]) % table_ticks) * 8 + patch];
      elem_line  = line;
    end else if (high_count == 1) begin
      // first beat after release: patch 0 with a mark, before the design is ready
      elem_patch = 3'd0;
      elem_data  = table_rom[core_cycle % (8 * table_ticks)];
      elem_line  = 1'b1;
    end else begin
      patch = 1 + core_cycle % 7;
      elem_patch = patch[2:0];
      elem_data  = ~table_rom[(3 * core_cycle) % (8 * table_ticks)];
      elem_line  = core_cycle % 3 == 0;
    end
  endtask

  // ==========================================================================
  // Command side: groups of cycle vectors, each started at its anchor
  // ==========================================================================

  int          grp_ptr;
  bit          grp_active;
  int          vec_ptr;
  int          vec_end;
  logic [15:0] idle_noise;

  function automatic bit anchor_met(input int g);
    if (grp_kind[g] == 0)
      return seg > grp_seg[g] || (seg == grp_seg[g] && base_valid && core_cycle - base >= grp_rel[g]);
    return seg == grp_seg[g] && reset_release_time < $realtime + cmd_period / 2.0 + cmd_period * grp_rel[g];
  endfunction

  task automatic drive_cmd();
    if (!grp_active && grp_ptr < grp_total && $realtime > cmd_init_ps / 1000.0) begin
      if (anchor_met(grp_ptr)) begin
        grp_active = 1'b1;
        vec_ptr = grp_first[grp_ptr];
        vec_end = grp_first[grp_ptr] + grp_count[grp_ptr];
      end
    end
    if (grp_active) begin
      {cmd_rst_n, cmd_valid} = vec[vec_ptr][17:16];
      cmd_data = vec[vec_ptr][16] ? vec[vec_ptr][15:0] : idle_noise;
      vec_ptr++;
      if (vec_ptr == vec_end) begin
        grp_active = 1'b0;
        grp_ptr++;
      end
    end else begin
      cmd_valid = 1'b0;
      cmd_data  = idle_noise;
    end
    idle_noise = {idle_noise[14:0], idle_noise[15] ^ idle_noise[13] ^ idle_noise[12] ^ idle_noise[10]};
  endtask

  // ==========================================================================
  // Sample bus checker
  // ==========================================================================

  int  out_seg;
  int  out_ptr;
  int  run_ptr;
  bit  checking;
  bit  draining;
  int  checked;
  int  unspecified;
  bit  main_bad [0:FORK_MAX-1];
  bit  alt_bad  [0:FORK_MAX-1];
  bit  fork_seen [0:FORK_MAX-1];
  longint first_valid_cycle;
  int  figure_count;
  bit  figure_done;
  bit  finished;

  task automatic reset_seen();
    draining = 1'b1;
    running  = 1'b0;
  endtask

  task automatic release_seen();
    if (seg == 0) return;
    if (out_ptr < seg_least[out_seg])
      fail($sformatf("segment %0d ended after %0d samples, at least %0d expected before its reset",
                     out_seg, out_ptr, seg_least[out_seg]));
    out_seg  = seg;
    out_ptr  = 0;
    draining = 1'b0;
    running  = 1'b0;
    skip_runs(seg_first[out_seg]);
  endtask

  task automatic skip_runs(input int index);
    while (run_ptr < run_total && run_first[run_ptr] + run_count[run_ptr] <= index) run_ptr++;
  endtask

  task automatic take_sample();
    int index;
    int slot;
    logic [5:0] tag;
    logic [15:0] want;
    logic [15:0] other;
    int fork_id;
    string where;

    if (out_ptr >= seg_count[out_seg]) begin
      fail($sformatf("sample beyond the %0d expected in segment %0d (tag %h, data %h)",
                     seg_count[out_seg], out_seg, smp_tag, smp_data));
      return;
    end
    index = seg_first[out_seg] + out_ptr;
    slot  = out_ptr % 64;
    tag   = {slot[2:0], slot[5:3]};
    want  = expected[index];
    where = $sformatf("segment %0d sample %0d (block %0d of the segment, tile %0d, beam %0d)",
                      out_seg, out_ptr, out_ptr / 64, slot % 8, slot / 8);
    if (smp_tag !== tag)
      fail($sformatf("tag %h, expected %h at %s", smp_tag, tag, where));

    skip_runs(index);
    if (want === UNSPECIFIED) begin
      unspecified++;
    end else if (run_ptr < run_total && run_first[run_ptr] <= index) begin
      fork_id = run_fork[run_ptr];
      other = alternate[run_alt[run_ptr] + index - run_first[run_ptr]];
      fork_seen[fork_id] = 1'b1;
      if (smp_data !== want) main_bad[fork_id] = 1'b1;
      if (smp_data !== other) alt_bad[fork_id] = 1'b1;
      if (main_bad[fork_id] && alt_bad[fork_id])
        fail($sformatf("data %h matches neither outcome of fork %0d (%h or %h) at %s",
                       smp_data, fork_id, want, other, where));
    end else if (smp_data !== want) begin
      fail($sformatf("data %h, expected %h at %s", smp_data, want, where));
    end
    out_ptr++;
    checked++;
  endtask

  task automatic check_outputs();
    if (!checking) return;
    if ($isunknown({smp_valid, smp_tag, smp_data})) begin
      fail($sformatf("unknown value on the sample bus: valid %b tag %h data %h", smp_valid, smp_tag, smp_data));
      return;
    end
    // The bus is driven 0 from edge 10 after core_rst_n falls until a line starts, and no
    // line starts before the design is ready. What is seen now is sampled on edge
    // fall_edges + 1, so a sample may still be sampled on edge 10.
    if (smp_valid && fall_edges >= 10 && rise_edges < 131)
      fail($sformatf("sample (tag %h, data %h) sampled on edge %0d after core_rst_n fell",
                     smp_tag, smp_data, fall_edges + 1));
    if (smp_valid) begin
      if (!running && !draining) begin
        running = 1'b1;
        if (first_valid_cycle < 0) first_valid_cycle = core_cycle;
      end
      take_sample();
    end else begin
      if (smp_tag != 6'd0 || smp_data != 16'd0)
        fail($sformatf("smp_tag %h and smp_data %h while smp_valid is 0", smp_tag, smp_data));
      if (running && !draining)
        fail($sformatf("smp_valid low while a line runs, after %0d samples of segment %0d", out_ptr, out_seg));
    end

    // throughput over whole frames, two frames into the first line
    if (figure_frames > 0 && first_valid_cycle >= 0 && !figure_done) begin
      if (core_cycle >= first_valid_cycle + 128 && core_cycle < first_valid_cycle + 128 + 64 * figure_frames)
        figure_count += smp_valid;
      if (core_cycle == first_valid_cycle + 128 + 64 * figure_frames - 1) begin
        figure_done = 1'b1;
        $display("FIGURE samples_per_kcycle %0.1f", 1000.0 * figure_count / (64.0 * figure_frames));
        $display("FIGURE beams 8");
      end
    end
  endtask

  task automatic finish_run();
    int main_count;
    int alt_count;
    int both_count;
    string outcomes;
    outcomes = "";
    main_count = 0;
    alt_count  = 0;
    both_count = 0;
    for (int f = 1; f < FORK_MAX; f++) begin
      if (!fork_seen[f]) continue;
      if (!main_bad[f] && !alt_bad[f]) begin
        both_count++;
        outcomes = {outcomes, "="};
      end else if (!main_bad[f]) begin
        main_count++;
        outcomes = {outcomes, "1"};
      end else begin
        alt_count++;
        outcomes = {outcomes, "2"};
      end
    end
    if (ev_ptr != ev_total || grp_ptr != grp_total || grp_active)
      fail($sformatf("stimulus not finished: %0d of %0d core events, %0d of %0d command groups",
                     ev_ptr, ev_total, grp_ptr, grp_total));
    if (figure_frames > 0 && !figure_done)
      fail("throughput window not reached");
    $display("test %s: %0d samples checked in %0d segments, %0d core cycles", test_name, checked,
             segment_total, core_cycle);
    if (unspecified > 0)
      $display("test %s: %0d of them unspecified, tag only", test_name, unspecified);
    if (main_count + alt_count + both_count > 0)
      $display("test %s: forks with the first outcome %0d, the second %0d, both alike %0d (%s)",
               test_name, main_count, alt_count, both_count, outcomes);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    core_rst_n = 1'b0;
    cmd_rst_n  = 1'b0;
    elem_data  = 64'd0;
    elem_patch = 3'd1;
    elem_line  = 1'b0;
    cmd_valid  = 1'b0;
    cmd_data   = 16'd0;
    idle_noise = 16'hACE1;
    errors     = 0;
    core_cycle = 0;
    seg        = 0;
    base_valid = 1'b0;
    base       = 0;
    high_count = 0;
    ev_ptr     = 0;
    grp_ptr    = 0;
    grp_active = 1'b0;
    out_seg    = 0;
    out_ptr    = 0;
    run_ptr    = 0;
    checking   = 1'b0;
    running    = 1'b0;
    draining   = 1'b0;
    checked    = 0;
    unspecified = 0;
    first_valid_cycle = -1;
    figure_count = 0;
    figure_done  = 1'b0;
    finished     = 1'b0;
    start_n = 0;
    segment_total = 0;
    sample_total = 0;
    figure_frames = 0;
    for (int f = 0; f < FORK_MAX; f++) begin
      main_bad[f]  = 1'b0;
      alt_bad[f]   = 1'b0;
      fork_seen[f] = 1'b0;
    end

    core_period = 0.8888;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    // Sign-off runs the patched copy's bench from the project's root.
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "tb/vectors/";
    load_scenario();
    reset_record_time  = 0.0;
    reset_assert_time  = 0.0;
    reset_release_time = core_init_ps / 1000.0;
    stimulus_ready = 1'b1;
    $display("test %s: %0d samples expected in %0d segments, period %0.4f ns", test_name,
             sample_total, segment_total, core_period);

    fork
      begin
        #(core_init_ps / 1000.0);
        core_rst_n = 1'b1;
      end
      begin
        #(cmd_init_ps / 1000.0);
        cmd_rst_n = 1'b1;
      end
    join_none
  end

  always @(negedge core_clk) begin
    if (stimulus_ready && !finished) begin
      check_outputs();
      drive_core();
      // outputs are judged only once the first reset has acted
      if (seg == 0 && high_count >= 3) checking = 1'b1;
      if (out_seg == segment_total - 1 && out_ptr == seg_count[out_seg] && seg == out_seg) begin
        finished = 1'b1;
        finish_run();
      end
      if (core_cycle > max_cycles) begin
        fail($sformatf("watchdog: %0d of %0d samples after %0d cycles", checked, sample_total, core_cycle));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  always @(negedge cmd_clk) begin
    if (stimulus_ready && !finished) drive_cmd();
  end

endmodule
