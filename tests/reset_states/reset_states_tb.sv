// ============================================================================
// reset_states_tb.sv : rcal_tb from chosen power-up states
// ============================================================================

`timescale 1ns/1ps

module reset_states_tb;

  // Reset entry bounds of the slot strobe and the tap port, in clk_ref edges
  // (Specification, section 2.4)
  localparam int STROBE_RESET_EDGE    = 3;
  localparam int TAP_RESET_AFTER_HALF = 4;

  // The divided synchronizers sample from edge 3, so h is edge 3 or 4
  localparam int DIVIDED_SAMPLE_EDGE  = 3;
  localparam int FIRST_HALF_LATEST    = 4;

  localparam int MESSAGE_LIMIT = 20;

  localparam string SYNC_NAMES [4] = '{"rst_ref", "rst_half", "rst_quarter", "rst_ring"};

  rcal_tb bench ();

  int check_errors = 0;

  task automatic check_fail(input string message);
    check_errors++;
    if (check_errors <= MESSAGE_LIMIT)
      $display("RESET CHECK FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Power-up state
  // ---------------------------------------------------------------------------
  typedef enum int {
    GROUP_NONE,
    GROUP_DIVIDER,
    GROUP_DELAY,
    GROUP_SYNC,
    GROUP_ESTIMATOR
  } group_t;

  string       state_name;
  group_t      state_group = GROUP_NONE;
  int          count_value;
  int          half_value;
  int          quarter_value;
  int          meta_value;
  int          sync_value;
  string       sync_name;
  logic [11:0] delay_value;
  logic [3:0]  estimator_state;
  logic [3:0]  estimator_index;

  function automatic logic [1:0] sync_state(input string name);
    case (name)
      "rst_ref":     return {bench.dut.u_rst_ref.meta_n, bench.dut.u_rst_ref.sync_n};
      "rst_half":    return {bench.dut.u_rst_half.meta_n, bench.dut.u_rst_half.sync_n};
      "rst_quarter": return {bench.dut.u_rst_quarter.meta_n, bench.dut.u_rst_quarter.sync_n};
      default:       return {bench.dut.u_rst_ring.meta_n, bench.dut.u_rst_ring.sync_n};
    endcase
  endfunction

  // Estimator cases also start the clk_ref and clk_quarter synchronizers and
  // the divider's reset delay out of reset, so the weight burst runs on until
  // the reset reaches the estimator.
  task automatic set_estimator(input logic [3:0] index, input logic [3:0] chain);
    state_group = GROUP_ESTIMATOR;
    estimator_index = index;
    bench.dut.u_estimator.write_index = index;
    bench.dut.u_estimator.chain       = chain;
    bench.dut.u_estimator.working     = 1'b1;
    bench.dut.u_estimator.block_error = 1'b0;
    bench.dut.u_estimator.wt_valid    = 1'b1;
    bench.dut.u_rst_ref.meta_n        = 1'b1;
    bench.dut.u_rst_ref.sync_n        = 1'b1;
    bench.dut.u_rst_quarter.meta_n    = 1'b1;
    bench.dut.u_rst_quarter.sync_n    = 1'b1;
    bench.dut.u_divider.divider_reset_delay = '0;
  endtask

  // Directed state names
  task automatic decode_state();
    for (int count = 0; count < 4; count++)
      for (int half = 0; half < 2; half++)
        for (int quarter = 0; quarter < 2; quarter++)
          if (state_name == $sformatf("divider_count_%0d_half_%0d_quarter_%0d", count, half, quarter)) begin
            state_group = GROUP_DIVIDER;
            count_value = count;
            half_value = half;
            quarter_value = quarter;
          end
    for (int top = 0; top < 2; top++)
      for (int rest = 0; rest < 2; rest++)
        if (state_name == $sformatf("reset_delay_top_%0d_rest_%0d", top, rest)) begin
          state_group = GROUP_DELAY;
          delay_value = {1'(top), {11{1'(rest)}}};
        end
    foreach (SYNC_NAMES[i])
      for (int meta = 0; meta < 2; meta++)
        for (int sync = 0; sync < 2; sync++)
          if (state_name == $sformatf("%s_meta_%0d_sync_%0d", SYNC_NAMES[i], meta, sync)) begin
            state_group = GROUP_SYNC;
            sync_name = SYNC_NAMES[i];
            meta_value = meta;
            sync_value = sync;
          end
  endtask

  task automatic apply_state();
    decode_state();
    case (state_group)
      GROUP_DIVIDER: begin
        bench.dut.u_divider.divider_count          = 2'(count_value);
        bench.dut.u_divider.divider_half_enable    = 1'(half_value);
        bench.dut.u_divider.divider_quarter_enable = 1'(quarter_value);
      end
      GROUP_DELAY: begin
        bench.dut.u_divider.divider_reset_delay = delay_value;
      end
      GROUP_SYNC: begin
        case (sync_name)
          "rst_ref": begin
            bench.dut.u_rst_ref.meta_n = 1'(meta_value);
            bench.dut.u_rst_ref.sync_n = 1'(sync_value);
          end
          "rst_half": begin
            bench.dut.u_rst_half.meta_n = 1'(meta_value);
            bench.dut.u_rst_half.sync_n = 1'(sync_value);
          end
          "rst_quarter": begin
            bench.dut.u_rst_quarter.meta_n = 1'(meta_value);
            bench.dut.u_rst_quarter.sync_n = 1'(sync_value);
          end
          default: begin
            bench.dut.u_rst_ring.meta_n = 1'(meta_value);
            bench.dut.u_rst_ring.sync_n = 1'(sync_value);
          end
        endcase
      end
      default: begin
        case (state_name)
          "estimator_write": begin
            estimator_state = bench.dut.u_estimator.STATE_WRITE;
            bench.dut.u_estimator.state = bench.dut.u_estimator.STATE_WRITE;
            set_estimator(4'd7, 4'd15);
          end
          "estimator_apply": begin
            estimator_state = bench.dut.u_estimator.STATE_APPLY;
            bench.dut.u_estimator.state = bench.dut.u_estimator.STATE_APPLY;
            set_estimator(4'd0, 4'd15);
          end
          "estimator_divide": begin
            estimator_state = bench.dut.u_estimator.STATE_DIVIDE;
            bench.dut.u_estimator.state = bench.dut.u_estimator.STATE_DIVIDE;
            set_estimator(4'd0, 4'd8);
          end
          default: check_fail($sformatf("unknown power-up state %s", state_name));
        endcase
      end
    endcase
  endtask

  function automatic bit state_taken();
    case (state_group)
      GROUP_DIVIDER:
        return bench.dut.u_divider.divider_count === 2'(count_value)
            && bench.dut.u_divider.divider_half_enable === 1'(half_value)
            && bench.dut.u_divider.divider_quarter_enable === 1'(quarter_value);
      GROUP_DELAY:
        return bench.dut.u_divider.divider_reset_delay === delay_value;
      GROUP_SYNC:
        return sync_state(sync_name) === {1'(meta_value), 1'(sync_value)};
      GROUP_ESTIMATOR:
        return bench.dut.u_estimator.state === estimator_state
            && bench.dut.u_estimator.write_index === estimator_index
            && bench.dut.u_estimator.working === 1'b1
            && bench.dut.u_estimator.wt_valid === 1'b1
            && sync_state("rst_ref") === 2'b11
            && sync_state("rst_quarter") === 2'b11
            && bench.dut.u_divider.divider_reset_delay === '0;
      default:
        return 1'b0;
    endcase
  endfunction

  // The deposit is read back at 0.25 ns, ahead of the first rising clk_ref
  // edge at half a period.
  initial begin
    $assertoff;
    if ($value$plusargs("state=%s", state_name)) begin
      apply_state();
      #0.25;
      if (state_taken())
        $display("power-up state %s applied", state_name);
      else
        check_fail($sformatf("power-up state %s not held before the first clk_ref edge", state_name));
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions from the end of the reset
  // ---------------------------------------------------------------------------
  // Assertions come on at the first falling clk_ref edge at which rst_n and
  // ring_rst_n are high and all four domain resets have been released. Until
  // then a random start can fire them in logic that has not yet been reset.
  bit assertions_on = 1'b0;

  always @(negedge bench.clk_ref) begin
    if (!assertions_on && bench.rst_n && bench.ring_rst_n
        && !bench.dut.rst_ref && !bench.dut.rst_half && !bench.dut.rst_quarter && !bench.dut.rst_ring) begin
      $asserton;
      assertions_on = 1'b1;
      $display("assertions on at %0.3f ns", $realtime);
    end
  end

  // ---------------------------------------------------------------------------
  // Reset entry of the slot strobe and the tap port
  // ---------------------------------------------------------------------------
  // Edge 1 is the first clk_ref edge that samples rst_n low after it was
  // sampled high, so the reset at time 0 is not measured. A domain takes the
  // reset on each of its edges after its synchronizer output was seen high.
  // What is measured is the first edge of the reset that lasts to the end of
  // the entry. A domain that is still leaving the previous reset when rst_n
  // falls again is held in reset throughout, and that entry is checked only
  // edge by edge against the bound.
  logic   rst_n_sampled = 1'b0;
  logic   strobe_sampled = 1'b0;
  longint half_edges = 0;
  longint half_edges_seen = 0;

  always @(posedge bench.clk_ref) begin
    rst_n_sampled  <= bench.rst_n;
    strobe_sampled <= bench.slot_strobe;
  end

  always @(posedge bench.dut.clk_half)
    half_edges <= half_edges + 1;

  bit      entry_armed = 1'b0;
  bit      in_entry = 1'b0;
  int      entries = 0;
  int      strobe_exact = 0;
  int      tap_exact = 0;
  int      strobe_entries = 0;
  int      beat_entries = 0;
  int      edge_number;
  realtime entry_start;
  int      first_half_edge;
  bit      ref_running;
  int      ref_reset_edge;
  bit      half_running;
  bit      half_pending;
  int      half_reset_edge;
  bit      tap_running;
  int      tap_reset_edge;
  bit      strobe_late;
  bit      beat_late;

  task automatic close_entry();
    string report;
    entries++;
    strobe_entries += strobe_late;
    beat_entries += beat_late;
    report = $sformatf("reset entry %0d at %0.3f ns: h %0d", entries, entry_start, first_half_edge);

    if (ref_running) begin
      strobe_exact++;
      report = {report, $sformatf(", clk_ref reset from edge %0d", ref_reset_edge)};
      if (ref_reset_edge != STROBE_RESET_EDGE)
        check_fail($sformatf("slot strobe flip-flops in reset from edge %0d, expected %0d",
                             ref_reset_edge, STROBE_RESET_EDGE));
    end else begin
      report = {report, ", clk_ref held in reset"};
    end

    if (first_half_edge < DIVIDED_SAMPLE_EDGE || first_half_edge > FIRST_HALF_LATEST)
      check_fail($sformatf("first clk_half edge from edge %0d is edge %0d", DIVIDED_SAMPLE_EDGE, first_half_edge));

    if (half_running && tap_running) begin
      tap_exact++;
      report = {report, $sformatf(", capture reset from edge %0d, tap_in_reset from edge %0d",
                                  half_reset_edge, tap_reset_edge)};
      if (half_reset_edge != first_half_edge + TAP_RESET_AFTER_HALF)
        check_fail($sformatf("capture flip-flops in reset from edge %0d, expected h + %0d = %0d",
                             half_reset_edge, TAP_RESET_AFTER_HALF, first_half_edge + TAP_RESET_AFTER_HALF));
      if (tap_reset_edge != first_half_edge + TAP_RESET_AFTER_HALF)
        check_fail($sformatf("tap beats dropped from edge %0d, expected h + %0d = %0d",
                             tap_reset_edge, TAP_RESET_AFTER_HALF, first_half_edge + TAP_RESET_AFTER_HALF));
    end else begin
      report = {report, ", capture held in reset"};
    end
    if (strobe_late)
      report = {report, ", strobe high from edge 2"};
    if (beat_late)
      report = {report, ", beat valid from edge h + 4"};
    $display("%s", report);
  endtask

  always @(negedge bench.clk_ref) begin
    bit half_edge_now;
    half_edge_now = half_edges != half_edges_seen;
    half_edges_seen = half_edges;

    // entry bookkeeping
    if (in_entry && rst_n_sampled) begin
      in_entry = 1'b0;
      close_entry();
    end else if (in_entry) begin
      edge_number++;
    end else if (entry_armed && !rst_n_sampled) begin
      in_entry = 1'b1;
      entry_start = $realtime;
      edge_number = 1;
      first_half_edge = 0;
      ref_running = 1'b0;
      ref_reset_edge = 0;
      half_running = 1'b0;
      half_pending = 1'b0;
      half_reset_edge = 0;
      tap_running = 1'b0;
      tap_reset_edge = 0;
      strobe_late = 1'b0;
      beat_late = 1'b0;
    end
    entry_armed = rst_n_sampled === 1'b1;

    if (in_entry) begin
      // slot strobe, clk_ref
      if (!bench.dut.rst_ref) begin
        ref_running = 1'b1;
        ref_reset_edge = 0;
      end else if (ref_reset_edge == 0) begin
        ref_reset_edge = edge_number + 1;
      end
      if (edge_number >= STROBE_RESET_EDGE - 1 && strobe_sampled)
        strobe_late = 1'b1;
      if (edge_number >= STROBE_RESET_EDGE
          && (bench.dut.u_buffer.strobe_sample || bench.dut.u_buffer.strobe_previous || bench.dut.u_buffer.arm))
        check_fail($sformatf("slot strobe not in reset after edge %0d: strobe_sample %0d, strobe_previous %0d, arm %0d",
                             edge_number, bench.dut.u_buffer.strobe_sample, bench.dut.u_buffer.strobe_previous,
                             bench.dut.u_buffer.arm));

      // tap port, clk_half
      if (half_edge_now) begin
        if (first_half_edge == 0 && edge_number >= DIVIDED_SAMPLE_EDGE)
          first_half_edge = edge_number;
        if (half_pending && half_reset_edge == 0)
          half_reset_edge = edge_number;
        if (bench.dut.rst_half) begin
          half_pending = 1'b1;
        end else begin
          half_running = 1'b1;
          half_pending = 1'b0;
          half_reset_edge = 0;
        end
        if (!bench.dut.u_capture.tap_in_reset) begin
          tap_running = 1'b1;
          tap_reset_edge = 0;
        end else if (tap_reset_edge == 0) begin
          tap_reset_edge = edge_number;
        end
        if (first_half_edge != 0 && edge_number >= first_half_edge + TAP_RESET_AFTER_HALF
            && bench.dut.u_capture.tap_valid_q)
          beat_late = 1'b1;
        if (first_half_edge != 0 && edge_number >= first_half_edge + TAP_RESET_AFTER_HALF
            && (!bench.dut.u_capture.tap_in_reset || bench.dut.u_capture.beat_accept))
          check_fail($sformatf("tap port not in reset after edge %0d: tap_in_reset %0d, beat_accept %0d",
                               edge_number, bench.dut.u_capture.tap_in_reset, bench.dut.u_capture.beat_accept));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  final begin
    if (in_entry)
      check_fail("run ended inside a reset entry");
    $display("RESET ENTRIES %0d, exact for the slot strobe %0d, for the tap port %0d, strobe high from edge 2 in %0d, beat valid from edge h + 4 in %0d",
             entries, strobe_exact, tap_exact, strobe_entries, beat_entries);
    if (check_errors == 0)
      $display("RESET STATES PASS");
    else
      $display("RESET STATES FAIL (%0d)", check_errors);
  end

endmodule
