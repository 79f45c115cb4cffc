// ============================================================================
// rcal_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module rcal_tb;
  import rcal_pkg::*;

  // ---------------------------------------------------------------------------
  // Script opcodes and flags, as written by tests/gen_cases.py
  // ---------------------------------------------------------------------------
  localparam logic [7:0] CMD_END          = 8'h00;
  localparam logic [7:0] CMD_WRITE        = 8'h01;
  localparam logic [7:0] CMD_READ         = 8'h02;
  localparam logic [7:0] CMD_BLOCK        = 8'h03;
  localparam logic [7:0] CMD_SEND         = 8'h04;
  localparam logic [7:0] CMD_STROBE       = 8'h05;
  localparam logic [7:0] CMD_WAIT_WEIGHTS = 8'h06;
  localparam logic [7:0] CMD_WAIT_NS      = 8'h07;
  localparam logic [7:0] CMD_RESET        = 8'h08;
  localparam logic [7:0] CMD_SCHEDULE     = 8'h09;
  localparam logic [7:0] CMD_POLL         = 8'h0A;
  localparam logic [7:0] CMD_FIGURES      = 8'h0B;
  localparam logic [7:0] CMD_MEASURE      = 8'h0C;
  localparam logic [7:0] CMD_FIRST_CYCLE  = 8'h0D;
  localparam logic [7:0] CMD_FLIT         = 8'h0E;
  localparam logic [7:0] CMD_ENTRY        = 8'h0F;
  localparam logic [7:0] CMD_ENTRY_END    = 8'h10;
  localparam logic [7:0] CMD_BEATS        = 8'h11;
  localparam logic [7:0] CMD_STATUS_FALL  = 8'h12;

  localparam int FLAG_EXTRA_STROBE = 'h01;
  localparam int FLAG_BEAT_ERROR   = 'h02;
  localparam int FLAG_GAPS         = 'h04;
  localparam int FLAG_CORE_RESET   = 'h08;
  localparam int FLAG_RING_RESET   = 'h10;
  localparam int FLAG_NO_WAIT      = 'h20;
  localparam int FLAG_LONG_STROBE  = 'h40;
  localparam int FLAG_STATUS_BUSY  = 'h80;

  localparam int RESET_CORE = 1;
  localparam int RESET_RING = 2;

  localparam int CLOCK_REF     = 0;
  localparam int CLOCK_QUARTER = 1;
  localparam int CLOCK_RING    = 2;

  localparam int ENTRY_BEAT   = 0;
  localparam int ENTRY_WEIGHT = 1;

  // The latency from rst_n low to divided clocks at the clk_ref rate is not
  // specified. Half the minimum reset length is allowed.
  localparam int RESET_PHASE_LATENCY = 16;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;

  localparam int BLOCK_COUNT   = 9;
  localparam int SCRIPT_WORDS  = 1024;
  localparam int WEIGHT_WORDS  = 2048;
  localparam int ABSORB_MIN    = SNAPSHOTS * LANE_WORDS;
  localparam int ABSORB_MAX    = SNAPSHOTS * LANE_WORDS + 32;

  localparam realtime RING_PERIOD       = 10.0;
  localparam realtime RING_START        = 3.3331;
  localparam realtime INPUT_DELAY       = 0.3;
  localparam realtime RING_DELAY        = 2.0;
  localparam realtime WATCHDOG_NS       = 3_000_000.0;
  localparam realtime SWEEP_WATCHDOG_NS = 6_000_000.0;
  localparam realtime WAIT_LIMIT_NS     = 400_000.0;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic                   clk_ref;
  logic                   rst_n;
  logic                   clk_ring;
  logic                   ring_rst_n;
  logic [79:0]            tap_iq;
  logic                   tap_valid;
  logic [1:0]             tap_grp;
  logic                   tap_phase;
  logic                   wt_valid;
  logic [3:0]             wt_chain;
  logic [11:0]            wt_gain;
  logic [11:0]            wt_angle;
  logic [8:0]             wt_delay;
  logic                   wt_phase;
  logic                   slot_strobe;
  logic                   ring_in_valid;
  logic [31:0]            ring_in_data;
  logic                   ring_out_valid;
  logic [31:0]            ring_out_data;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   scan_ring_in;
  logic                   scan_ring_out;

  rcal dut (
    .clk_ref       (clk_ref),
    .rst_n         (rst_n),
    .clk_ring      (clk_ring),
    .ring_rst_n    (ring_rst_n),
    .tap_iq        (tap_iq),
    .tap_valid     (tap_valid),
    .tap_grp       (tap_grp),
    .tap_phase     (tap_phase),
    .wt_valid      (wt_valid),
    .wt_chain      (wt_chain),
    .wt_gain       (wt_gain),
    .wt_angle      (wt_angle),
    .wt_delay      (wt_delay),
    .wt_phase      (wt_phase),
    .slot_strobe   (slot_strobe),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_ring_in  (scan_ring_in),
    .scan_ring_out (scan_ring_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  string  test_name;
  bit     trace;
  real    period_ns;
  int     errors;
  longint ref_cycles;

  logic [SNAPSHOT_BITS-1:0] blocks [BLOCK_COUNT*SNAPSHOTS];
  logic [63:0]              script [SCRIPT_WORDS];
  logic [39:0]              weights [WEIGHT_WORDS];
  int                       weight_total;
  int                       weight_index;
  int                       status_falls;
  int                       status_reads;
  int                       status_falls_failed;

  initial begin
    errors = 0;
    status_falls = 0;
    status_reads = 0;
    status_falls_failed = 0;
    ref_cycles = 0;
    weight_total = 0;
    weight_index = 0;
    period_ns = 1.01725;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
  end

  task automatic fail(input string message);
    errors++;
    $display("MISMATCH at %0.3f ns: %s", $realtime, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    if (status_falls > 0)
      $display("status through core resets: %0d falls, %0d reads in reset checked, %0d falls failed",
               status_falls, status_reads, status_falls_failed);
    $display("FIGURE cycles %0d", ref_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", errors);
      $error("rcal_tb: %0d mismatches in run %s", errors, test_name);
    end
    $finish(0);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Edges are placed at absolute multiples of the half period, so the 1 ps
  // time precision does not accumulate into the clk_ref period.
  initial begin
    longint edge_number;
    clk_ref = 1'b0;
    edge_number = 0;
    #0;
    forever begin
      edge_number++;
      #(edge_number * period_ns / 2.0 - $realtime);
      clk_ref = ~clk_ref;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #(RING_START);
    forever begin
      #(RING_PERIOD / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_ref)
    ref_cycles <= ref_cycles + 1;

  // The status_reset run sweeps 120 core resets and needs about 3.1 ms.
  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    #((name == "status_reset") ? SWEEP_WATCHDOG_NS : WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Divider phase at the ports
  // ---------------------------------------------------------------------------
  // Both flags are sampled mid-cycle, so at the next rising clk_ref edge
  // half_seen tells that the edge is a clk_half edge.
  logic        half_seen;
  logic        quarter_seen;
  logic [37:0] weight_bus;
  logic [37:0] weight_bus_last;

  initial begin
    half_seen = 1'b0;
    quarter_seen = 1'b0;
    weight_bus = '0;
    weight_bus_last = '0;
  end

  always @(negedge clk_ref) begin
    half_seen    <= tap_phase;
    quarter_seen <= wt_phase;
    weight_bus   <= {wt_valid, wt_chain, wt_gain, wt_angle, wt_delay};
  end

  task automatic wait_half_edge();
    do @(posedge clk_ref); while (!half_seen);
  endtask

  task automatic wait_quarter_edge();
    do @(posedge clk_ref); while (!quarter_seen);
  endtask

  // ---------------------------------------------------------------------------
  // Divided-clock periods and reset behaviour at the ports
  // ---------------------------------------------------------------------------
  // The edges of a reset are numbered from edge 1, the first clk_ref rising
  // edge that samples rst_n low, and low_cycles holds the number of the
  // current edge. The phase of a reset is the number of clk_ref edges from
  // the last clk_quarter edge to the edge after which rst_n falls.
  localparam int NO_BOUND = 1 << 30;

  int low_cycles;
  int high_cycles;
  int half_gap;
  int quarter_gap;
  bit half_started;
  bit quarter_started;
  bit core_ready;
  int quarter_distance;
  int entry_phase;
  int entry_first_quarter;
  int entry_quarters;
  int weight_bound;
  bit entry_checked;
  bit entry_open;
  int entry_resume;
  int resume_pending;

  initial begin
    low_cycles = 0;
    high_cycles = 0;
    half_gap = 0;
    quarter_gap = 0;
    half_started = 1'b0;
    quarter_started = 1'b0;
    core_ready = 1'b0;
    quarter_distance = 0;
    entry_phase = 0;
    entry_first_quarter = 0;
    entry_quarters = 0;
    weight_bound = NO_BOUND;
    entry_checked = 1'b0;
    entry_open = 1'b0;
    entry_resume = 0;
    resume_pending = -1;
  end

  // first clk_quarter edge from edge 3 on, at the normal divider rate
  function automatic int first_quarter_edge(input int phase);
    return (4 - phase < 3) ? 8 - phase : 4 - phase;
  endfunction

  task automatic track_reset();
    if (!rst_n) begin
      low_cycles = low_cycles + 1;
      high_cycles = 0;

      // reset entry
      if (low_cycles == 1) begin
        entry_phase = quarter_distance;
        entry_checked = core_ready;
        entry_open = core_ready;
        entry_quarters = 0;
        entry_first_quarter = 0;
        weight_bound = NO_BOUND;
        entry_resume = (resume_pending >= 0) ? resume_pending : weight_index;
        resume_pending = -1;
      end

      // The clk_quarter synchronizer samples on the first of these edges and
      // the estimator takes its reset on the third.
      if (low_cycles >= 3 && quarter_seen && entry_quarters < 3) begin
        entry_quarters++;
        if (entry_quarters == 1)
          entry_first_quarter = low_cycles;
        if (entry_quarters == 3) begin
          weight_bound = low_cycles;
          if (entry_checked && (entry_first_quarter != first_quarter_edge(entry_phase)
                                || weight_bound != entry_first_quarter + 8))
            fail($sformatf("reset in phase %0d: clk_quarter edges %0d and %0d, expected %0d and %0d",
                           entry_phase, entry_first_quarter, weight_bound,
                           first_quarter_edge(entry_phase), first_quarter_edge(entry_phase) + 8));
          if (trace)
            $display("%0.3f ns: reset phase %0d, q %0d, wt_valid low from edge %0d",
                     $realtime, entry_phase, entry_first_quarter, weight_bound);
        end
      end

      half_started = 1'b0;
      quarter_started = 1'b0;
      core_ready = 1'b0;
      half_gap = 0;
      quarter_gap = 0;
      if (low_cycles >= RESET_PHASE_LATENCY && !(half_seen && quarter_seen))
        fail("tap_phase and wt_phase not high in every cycle while rst_n is low");
    end else begin
      low_cycles = 0;
      high_cycles = high_cycles + 1;
      half_gap = half_gap + 1;
      quarter_gap = quarter_gap + 1;
      if (entry_open) begin
        fail("rst_n released before the estimator's reset was seen");
        entry_open = 1'b0;
      end

      // divided clock periods
      if (half_seen) begin
        if (half_started && half_gap != 2)
          fail($sformatf("clk_half period of %0d clk_ref cycles out of reset", half_gap));
        if (half_gap > 1)
          half_started = 1'b1;
        half_gap = 0;
      end
      if (quarter_seen) begin
        if (quarter_started && quarter_gap != 4)
          fail($sformatf("clk_quarter period of %0d clk_ref cycles out of reset", quarter_gap));
        if (quarter_started && !half_seen)
          fail("clk_quarter edge that is not a clk_half edge");
        if (quarter_gap > 1)
          quarter_started = 1'b1;
        quarter_gap = 0;
      end
      if (high_cycles == 12 && !(half_started && quarter_started))
        fail("divider not running 12 clk_ref cycles after rst_n rises");
      if (quarter_started && quarter_seen)
        core_ready = 1'b1;
    end
    quarter_distance = quarter_seen ? 0 : quarter_distance + 1;
  endtask

  // Weight outputs change only on clk_quarter edges and stay low in reset.
  always @(negedge clk_ref) begin
    weight_bus_last <= weight_bus;
    if (rst_n && core_ready && weight_bus != {wt_valid, wt_chain, wt_gain, wt_angle, wt_delay} && !quarter_seen)
      fail("weight port changed away from a clk_quarter edge");
    if (low_cycles >= weight_bound && wt_valid)
      fail($sformatf("wt_valid high after edge %0d of a reset in phase %0d, low from edge %0d",
                     low_cycles, entry_phase, weight_bound));
    if (rst_n && !quarter_started && wt_valid)
      fail("wt_valid high before clk_quarter restarts after a reset");
  end

  // ---------------------------------------------------------------------------
  // Weight port monitor
  // ---------------------------------------------------------------------------
  // Each write is judged on the clk_quarter edge that ends its cycle on the
  // port. quarter_last_edge is the edge that registered it, numbered as the
  // reset's edges and zero before the reset.
  logic        write_last_valid;
  logic [3:0]  write_last_chain;
  int          blocks_written;
  longint      block_first_cycle;
  longint      block_last_cycle;
  int          quarter_last_edge;

  event        entry_trigger;
  bit          entry_armed;
  int          entry_event;

  initial begin
    write_last_valid = 1'b0;
    write_last_chain = '0;
    blocks_written = 0;
    block_first_cycle = 0;
    block_last_cycle = 0;
    quarter_last_edge = 0;
    entry_armed = 1'b0;
    entry_event = ENTRY_BEAT;
  end

  task automatic judge_write(input int limit);
    if (weight_index >= limit) begin
      fail($sformatf("unexpected weight write%s chain %0d gain %0d angle %0d delay %0d",
                     entry_open ? " in reset entry," : "",
                     weight_bus[36:33], weight_bus[32:21], weight_bus[20:9], $signed(weight_bus[8:0])));
    end else begin
      if (weight_bus[36:0] != weights[weight_index][36:0])
        fail($sformatf("weight write %0d: chain %0d gain %0d angle %0d delay %0d, expected chain %0d gain %0d angle %0d delay %0d",
                       weight_index,
                       weight_bus[36:33], weight_bus[32:21], weight_bus[20:9], $signed(weight_bus[8:0]),
                       weights[weight_index][36:33], weights[weight_index][32:21],
                       weights[weight_index][20:9], $signed(weights[weight_index][8:0])));
      weight_index++;
    end
    if (weight_bus[36:33] != 0 && !(write_last_valid && write_last_chain == weight_bus[36:33] - 4'd1))
      fail("weight writes of a block not on consecutive clk_quarter edges");
    if (weight_bus[36:33] == 0) begin
      if (blocks_written == 0)
        block_first_cycle = ref_cycles;
      block_last_cycle = ref_cycles;
      blocks_written++;
      if (entry_armed && entry_event == ENTRY_WEIGHT && !entry_open)
        -> entry_trigger;
    end
  endtask

  task automatic watch_weights();
    if (rst_n && core_ready) begin
      if (weight_bus[37])
        judge_write(weight_total);
      else if (write_last_valid && write_last_chain != 4'd15)
        fail("weight burst ended before chain 15");
      write_last_valid = weight_bus[37];
      write_last_chain = weight_bus[36:33];
    end else if (entry_open) begin
      // Writes registered before the estimator's reset belong to the block
      // in flight. The rest of that block is skipped.
      if (quarter_last_edge >= weight_bound) begin
        if (trace)
          $display("%0.3f ns: reset entry closed at write %0d, resuming at write %0d",
                   $realtime, weight_index, entry_resume);
        weight_index = entry_resume;
        write_last_valid = 1'b0;
        entry_open = 1'b0;
      end else begin
        if (weight_bus[37])
          judge_write(entry_resume);
        else if (write_last_valid && write_last_chain != 4'd15)
          fail($sformatf("weight burst ended at edge %0d of a reset, before chain 15 and before edge %0d",
                         quarter_last_edge, weight_bound));
        write_last_valid = weight_bus[37];
        write_last_chain = weight_bus[36:33];
      end
    end
    quarter_last_edge = rst_n ? 0 : low_cycles;
  endtask

  always @(posedge clk_ref) begin
    track_reset();
    if (quarter_seen)
      watch_weights();
  end

  // ---------------------------------------------------------------------------
  // Ring output in reset
  // ---------------------------------------------------------------------------
  // Edges of a ring reset are numbered like those of rst_n, on clk_ring. The
  // node's output register takes its reset on edge 3.
  int ring_low_edges;

  initial ring_low_edges = 0;

  always @(posedge clk_ring)
    ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;

  always @(negedge clk_ring) begin
    if (ring_low_edges >= 3 && ring_out_valid)
      fail($sformatf("ring_out_valid high after edge %0d of a ring reset", ring_low_edges));
  end

  // ---------------------------------------------------------------------------
  // Register ring master
  // ---------------------------------------------------------------------------
  logic [31:0] burst_in [16];
  logic [31:0] burst_out [16];
  logic        burst_valid [16];
  int          schedule_which;
  int          schedule_count;
  int          schedule_clock;
  bit          schedule_armed;
  bit          schedule_busy;

  initial begin
    schedule_which = 0;
    schedule_count = 0;
    schedule_clock = 0;
    schedule_armed = 1'b0;
    schedule_busy = 1'b0;
  end

  // Flits are driven 2 ns after a clk_ring edge and the node's output is
  // sampled on the falling edge after the edge that registered them.
  task automatic ring_burst(input int count);
    for (int i = 0; i <= count; i++) begin
      @(posedge clk_ring);
      if (i == 1 && schedule_armed) begin
        schedule_armed = 1'b0;
        schedule_busy = 1'b1;
        fork
          scheduled_reset();
        join_none
      end
      #(RING_DELAY);
      if (i < count) begin
        ring_in_valid = 1'b1;
        ring_in_data = burst_in[i];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
      if (i >= 1) begin
        @(negedge clk_ring);
        burst_out[i-1] = ring_out_data;
        burst_valid[i-1] = ring_out_valid;
      end
    end
  endtask

  function automatic logic [31:0] flit(input logic [1:0] op, input logic [7:0] addr, input logic [15:0] data);
    return {op, 1'b0, 5'd0, addr, data};
  endfunction

  function automatic logic [31:0] passed_flit(input logic [31:0] value);
    if (value[31:30] != 2'd0 && value[31:30] != 2'd3 && !value[29] && value[28:24] != 0)
      return {value[31:24] - 8'd1, value[23:0]};
    return value;
  endfunction

  task automatic check_flit(input int i, input logic [31:0] expected);
    if (!burst_valid[i] || burst_out[i] !== expected)
      fail($sformatf("ring flit %08h: out valid %0d data %08h, expected %08h", burst_in[i], burst_valid[i],
                     burst_out[i], expected));
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [15:0] data);
    burst_in[0] = flit(OP_READ, addr, 16'h0000);
    ring_burst(1);
    if (!burst_valid[0] || burst_out[0][31:16] != {OP_READ, 1'b1, 5'd0, addr})
      fail($sformatf("ring read %02h: out valid %0d flit %08h", addr, burst_valid[0], burst_out[0]));
    data = burst_out[0][15:0];
  endtask

  task automatic ring_writes(input int count);
    ring_burst(count);
    for (int i = 0; i < count; i++)
      check_flit(i, burst_in[i] | 32'h2000_0000);
    wait (!schedule_busy);
  endtask

  task automatic poll_status(input logic [15:0] mask, input logic [15:0] value);
    logic [15:0] status;
    realtime     start;
    start = $realtime;
    forever begin
      ring_read(REG_STATUS, status);
      if ((status & mask) == value)
        break;
      if ($realtime - start > WAIT_LIMIT_NS) begin
        fail($sformatf("STATUS %04h never matched %04h under mask %04h", status, value, mask));
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk_ref);
    #(INPUT_DELAY);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge clk_ring);
    #(RING_DELAY + 1.0);
    ring_rst_n = 1'b1;

    // the node takes flits from the fourth clk_ring edge after the release
    repeat (4) @(posedge clk_ring);
  endtask

  task automatic reset_pulse(input int which, input int core_cycles, input int ring_cycles);
    fork
      if ((which & RESET_CORE) != 0)
        core_reset(core_cycles);
      if ((which & RESET_RING) != 0)
        ring_reset(ring_cycles);
    join
  endtask

  task automatic phased_reset(input int which, input int phase, input int core_cycles, input int ring_cycles);
    wait_quarter_edge();
    repeat (phase) @(posedge clk_ref);
    #(INPUT_DELAY);
    reset_pulse(which, core_cycles, ring_cycles);
  endtask

  task automatic scheduled_reset();
    case (schedule_clock)
      CLOCK_QUARTER: repeat (schedule_count) wait_quarter_edge();
      CLOCK_RING:    repeat (schedule_count) @(posedge clk_ring);
      default:       repeat (schedule_count) @(posedge clk_ref);
    endcase
    #(INPUT_DELAY);
    reset_pulse(schedule_which, CORE_RESET_CYCLES, RING_RESET_CYCLES);
    schedule_busy = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets at a point of the data flow
  // ---------------------------------------------------------------------------
  // rst_n falls entry_offset clk_ref edges after the edge that samples the
  // event, so edge 1 of the reset is the edge after that.
  bit entry_busy;
  int entry_which;
  int entry_expected_phase;
  int entry_offset;

  initial begin
    entry_busy = 1'b0;
    entry_which = RESET_CORE;
    entry_expected_phase = 0;
    entry_offset = 0;
  end

  // A read of ID and a flit that passes the node are taken on edges 1 and 2
  // of the ring reset and must come out as usual. The reads after them are
  // dropped, which the ring monitor checks.
  task automatic entry_ring();
    logic [31:0] sent [RING_RESET_CYCLES];
    sent[0] = flit(OP_READ, REG_ID, 16'h0000);
    sent[1] = {OP_WRITE, 1'b0, 5'd3, REG_SMOOTH_SHIFT, 16'h0005};
    for (int i = 2; i < RING_RESET_CYCLES; i++)
      sent[i] = flit(OP_READ, REG_ID, 16'h0000);

    @(posedge clk_ring);
    #(RING_DELAY);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = sent[0];
    for (int edge_number = 1; edge_number <= RING_RESET_CYCLES; edge_number++) begin
      @(posedge clk_ring);
      #(RING_DELAY);
      if (edge_number < RING_RESET_CYCLES) begin
        ring_in_data = sent[edge_number];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        #1.0;
        ring_rst_n = 1'b1;
      end
      @(negedge clk_ring);
      if (edge_number == 1 && !(ring_out_valid && ring_out_data === {OP_READ, 1'b1, 5'd0, REG_ID, ID_VALUE}))
        fail($sformatf("ring read on edge 1 of a ring reset: valid %0d flit %08h", ring_out_valid, ring_out_data));
      if (edge_number == 2 && !(ring_out_valid && ring_out_data === passed_flit(sent[1])))
        fail($sformatf("ring flit %08h on edge 2 of a ring reset: valid %0d flit %08h, expected %08h",
                       sent[1], ring_out_valid, ring_out_data, passed_flit(sent[1])));
    end

    // the node takes flits from the fourth clk_ring edge after the release
    repeat (4) @(posedge clk_ring);
  endtask

  task automatic entry_reset();
    @(entry_trigger);
    entry_armed = 1'b0;
    repeat (entry_offset) @(posedge clk_ref);
    #(INPUT_DELAY);
    if (quarter_distance != entry_expected_phase)
      fail($sformatf("reset case in phase %0d, expected phase %0d", quarter_distance, entry_expected_phase));
    if (trace)
      $display("%0.3f ns: reset %0d clk_ref edges after the event, phase %0d", $realtime, entry_offset,
               quarter_distance);
    fork
      core_reset(CORE_RESET_CYCLES);
      if ((entry_which & RESET_RING) != 0)
        entry_ring();
    join
    entry_busy = 1'b0;
  endtask

  task automatic wait_entry();
    realtime start;
    start = $realtime;
    while (entry_busy && $realtime - start < WAIT_LIMIT_NS)
      @(posedge clk_ref);
    if (entry_busy)
      fail("reset case never reached its event");
  endtask

  // ---------------------------------------------------------------------------
  // Tap port and slot strobe
  // ---------------------------------------------------------------------------
  task automatic send_beat(input logic [1:0] group, input logic [79:0] data, input bit gaps);
    if (gaps && $urandom_range(3) == 0) begin
      tap_valid = 1'b0;
      tap_grp = 2'($urandom);
      tap_iq = {$urandom, $urandom, 16'($urandom)};
      wait_half_edge();
      #(INPUT_DELAY);
    end
    tap_valid = 1'b1;
    tap_grp = group;
    tap_iq = data;
    wait_half_edge();
    #(INPUT_DELAY);
  endtask

  task automatic send_snapshot(input logic [SNAPSHOT_BITS-1:0] word, input bit beat_error, input bit gaps);
    for (int group = 0; group < 4; group++) begin
      if (beat_error && group == 3)
        send_beat(2'd1, word[80*group +: 80], gaps);
      else
        send_beat(2'(group), word[80*group +: 80], gaps);
    end
  endtask

  task automatic tap_idle();
    tap_valid = 1'b0;
    tap_grp = 2'd0;
    tap_iq = '0;
  endtask

  task automatic tap_start();
    wait_half_edge();
    #(INPUT_DELAY);
  endtask

  task automatic send_snapshots(input int block, input int count);
    tap_start();
    for (int n = 0; n < count; n++)
      send_snapshot(blocks[block*SNAPSHOTS + (n % SNAPSHOTS)], 1'b0, 1'b0);
    tap_idle();
  endtask

  task automatic strobe(input int phase, input bit random_phase, input int cycles);
    wait_quarter_edge();
    repeat (random_phase ? $urandom_range(3) : phase) @(posedge clk_ref);
    #(INPUT_DELAY);
    slot_strobe = 1'b1;
    repeat (cycles) @(posedge clk_ref);
    #(INPUT_DELAY);
    slot_strobe = 1'b0;
  endtask

  task automatic check_capture_busy();
    logic [15:0] status;
    ring_read(REG_STATUS, status);
    if ((status & 16'h0007) != 16'h0005)
      fail($sformatf("STATUS %04h in mid-capture, expected configured, buffer free and capture busy", status));
  endtask

  task automatic send_block(input int block, input int flags, input int offset, input int phase, input bit random_phase);
    logic [SNAPSHOT_BITS-1:0] filler;
    bit                       gaps;
    gaps = (flags & FLAG_GAPS) != 0;
    if ((flags & FLAG_NO_WAIT) == 0)
      poll_status(16'h0007, 16'h0001);
    strobe(phase, random_phase, ((flags & FLAG_LONG_STROBE) != 0) ? 16 : 1);
    repeat (3) wait_half_edge();
    tap_start();
    for (int n = 0; n < offset; n++) begin
      for (int k = 0; k < SNAPSHOT_BITS / 32; k++)
        filler[32*k +: 32] = $urandom;
      send_snapshot(filler, 1'b0, gaps);
    end
    for (int n = 0; n < SNAPSHOTS; n++) begin
      if (((flags & FLAG_EXTRA_STROBE) != 0) && n == 100)
        fork
          strobe(0, 1'b1, 1);
        join_none
      if (((flags & FLAG_RING_RESET) != 0) && n == 128)
        fork
          ring_reset(RING_RESET_CYCLES);
        join_none
      if (((flags & FLAG_STATUS_BUSY) != 0) && n == 128)
        fork
          check_capture_busy();
        join_none
      if (((flags & FLAG_CORE_RESET) != 0) && n == 128) begin
        tap_idle();
        core_reset(CORE_RESET_CYCLES);
        break;
      end
      send_snapshot(blocks[block*SNAPSHOTS + n], ((flags & FLAG_BEAT_ERROR) != 0) && n == 60, gaps);
      if (n == SNAPSHOTS - 1 && entry_armed && entry_event == ENTRY_BEAT)
        -> entry_trigger;
    end
    if (((flags & FLAG_BEAT_ERROR) != 0) != 0)
      send_snapshot(blocks[block*SNAPSHOTS], 1'b0, gaps);
    tap_idle();
    #300.0;
  endtask

  // ---------------------------------------------------------------------------
  // Access in the first cycle after a reset ends
  // ---------------------------------------------------------------------------
  task automatic first_cycle_ring();
    logic [31:0] write_flit;
    write_flit = flit(OP_WRITE, REG_SMOOTH_SHIFT, 16'd7);
    @(posedge clk_ring);
    #(RING_DELAY);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    #(RING_DELAY);
    ring_rst_n = 1'b1;

    // edges 1 and 2 drop, 3 may go either way, 4 executes
    ring_in_valid = 1'b1;
    ring_in_data = write_flit;
    @(posedge clk_ring);
    #(RING_DELAY);
    @(negedge clk_ring);
    if (ring_out_valid)
      fail("ring flit taken on the first clk_ring edge after ring_rst_n rises");
    @(posedge clk_ring);
    #(RING_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(negedge clk_ring);
    if (ring_out_valid)
      fail("ring flit taken on the second clk_ring edge after ring_rst_n rises");
    @(posedge clk_ring);
    #(RING_DELAY);
    ring_in_valid = 1'b1;
    ring_in_data = flit(OP_READ, REG_ID, 16'h0000);
    @(posedge clk_ring);
    #(RING_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(negedge clk_ring);
    if (!ring_out_valid || ring_out_data !== {OP_READ, 1'b1, 5'd0, REG_ID, ID_VALUE})
      fail($sformatf("ring read on the fourth edge after ring_rst_n rises: valid %0d flit %08h",
                     ring_out_valid, ring_out_data));
    #300.0;
  endtask

  task automatic first_cycle_core(input logic [15:0] threshold_high);
    logic [15:0] value;
    @(posedge clk_ref);
    #(INPUT_DELAY);
    core_reset(CORE_RESET_CYCLES);
    fork
      begin
        slot_strobe = 1'b1;
        repeat (4) @(posedge clk_ref);
        #(INPUT_DELAY);
        slot_strobe = 1'b0;
      end
      begin
        tap_valid = 1'b1;
        tap_grp = 2'd0;
        tap_iq = blocks[0][79:0];
        wait_half_edge();
        #(INPUT_DELAY);
        for (int group = 1; group < 4; group++)
          send_beat(2'(group), blocks[0][80*group +: 80], 1'b0);
        for (int n = 1; n < 8; n++)
          send_snapshot(blocks[n], 1'b0, 1'b0);
        tap_idle();
      end
      begin
        ring_read(REG_THRESHOLD_HI, value);
        if (value != threshold_high)
          fail($sformatf("THRESHOLD_HI read %04h right after rst_n rises, expected %04h", value, threshold_high));
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Status copy through a core reset
  // ---------------------------------------------------------------------------
  // Values are kept by address from STATUS (0x08) to ABSORB_CYCLES (0x10).
  // Only bits 1 to 4 of STATUS come from the snapshot, because bit 0 follows
  // config_valid, which clears in reset.
  localparam int      STATUS_WORDS      = 9;
  localparam realtime STATUS_SETTLE_NS  = 250.0;
  localparam realtime STATUS_REFRESH_NS = 2000.0;

  typedef logic [STATUS_WORDS-1:0][15:0] status_set_t;

  bit          absorb_known;
  logic [15:0] absorb_first;
  int          fall_wrong;
  string       fall_example;

  initial begin
    absorb_known = 1'b0;
    absorb_first = '0;
    fall_wrong = 0;
    fall_example = "";
  end

  function automatic string status_name(input int index);
    case (index)
      0:       return "STATUS";
      1:       return "BLOCKS_KEPT";
      2:       return "BLOCKS_DROPPED";
      3:       return "BEAT_ERRORS";
      4:       return "ESTIMATE_ERRORS";
      5:       return "ESTIMATES";
      6:       return "POWER_LO";
      7:       return "POWER_HI";
      default: return "ABSORB_CYCLES";
    endcase
  endfunction

  function automatic logic [15:0] status_mask(input int index);
    return (index == 0) ? 16'h001E : 16'hFFFF;
  endfunction

  task automatic note_wrong(input string message);
    if (fall_wrong == 0)
      fall_example = message;
    fall_wrong++;
  endtask

  task automatic read_status_set(output status_set_t values);
    for (int i = 0; i < STATUS_WORDS; i++)
      burst_in[i] = flit(OP_READ, REG_STATUS + 8'(i), 16'h0000);
    ring_burst(STATUS_WORDS);
    for (int i = 0; i < STATUS_WORDS; i++) begin
      if (!burst_valid[i] || burst_out[i][31:16] != {OP_READ, 1'b1, 5'd0, REG_STATUS + 8'(i)})
        fail($sformatf("ring read %02h: out valid %0d flit %08h", REG_STATUS + 8'(i), burst_valid[i],
                       burst_out[i]));
      values[i] = burst_out[i][15:0];
    end
  endtask

  // A read of every status register on each clk_ring edge, cycling through
  // the addresses. A read is judged when the node registers it while rst_n
  // is still low.
  task automatic status_reads_in_reset(input status_set_t held);
    bit         sent;
    bit         sent_last;
    bit         low_last;
    int         index;
    int         index_last;
    int         next;
    logic [7:0] address;
    sent = 1'b0;
    index = 0;
    next = 0;
    forever begin
      @(posedge clk_ring);
      sent_last = sent;
      index_last = index;
      low_last = !rst_n;
      #(RING_DELAY);
      if (!rst_n) begin
        index = next;
        next = (next + 1) % STATUS_WORDS;
        ring_in_valid = 1'b1;
        ring_in_data = flit(OP_READ, REG_STATUS + 8'(index), 16'h0000);
        sent = 1'b1;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        sent = 1'b0;
      end
      @(negedge clk_ring);
      if (sent_last) begin
        address = REG_STATUS + 8'(index_last);
        if (!ring_out_valid || ring_out_data[31:16] != {OP_READ, 1'b1, 5'd0, address})
          fail($sformatf("ring read %02h in a core reset: out valid %0d flit %08h", address, ring_out_valid,
                         ring_out_data));
        else if (low_last) begin
          status_reads++;
          if (((ring_out_data[15:0] ^ held[index_last]) & status_mask(index_last)) != 0)
            note_wrong($sformatf("%s read %04h at edge %0d of the reset, %04h before the fall",
                                 status_name(index_last), ring_out_data[15:0], low_cycles,
                                 held[index_last]));
        end
      end
      if (rst_n && !sent)
        break;
    end
  endtask

  // Every register of a set reads either its value before the fall or 0.
  // Within one burst a refresh may separate the two, so an old value after
  // a cleared one is wrong.
  task automatic status_after_reset(input status_set_t held);
    status_set_t now;
    realtime     start;
    bit          cleared_seen;
    bit          all_cleared;
    bit          is_old;
    bit          is_clear;
    start = $realtime;
    forever begin
      read_status_set(now);
      cleared_seen = 1'b0;
      all_cleared = 1'b1;
      for (int i = 0; i < STATUS_WORDS; i++) begin
        is_old = ((now[i] ^ held[i]) & status_mask(i)) == 0;
        is_clear = (now[i] & status_mask(i)) == 0;
        if ((!is_old && !is_clear) || (cleared_seen && !is_clear))
          note_wrong($sformatf("%s read %04h after the reset, expected %04h before the first refresh and 0 after it",
                               status_name(i), now[i], held[i]));
        if (is_clear && !is_old)
          cleared_seen = 1'b1;
        if (!is_clear)
          all_cleared = 1'b0;
      end
      if (all_cleared)
        break;
      if ($realtime - start > STATUS_REFRESH_NS) begin
        note_wrong($sformatf("status not cleared %0.0f ns after rst_n rises", STATUS_REFRESH_NS));
        break;
      end
    end
  endtask

  task automatic status_fall(input int offset, input int low_time, input status_set_t expected);
    status_set_t held;
    status_set_t again;
    realtime     start;

    // settled status
    poll_status(16'h001F, 16'h0001);
    read_status_set(held);
    start = $realtime;
    forever begin
      #(STATUS_SETTLE_NS);
      read_status_set(again);
      if (again == held)
        break;
      held = again;
      if ($realtime - start > WAIT_LIMIT_NS) begin
        fail("status registers never settled");
        break;
      end
    end

    // last values before the fall
    for (int i = 0; i < STATUS_WORDS - 1; i++)
      if (held[i] != expected[i])
        fail($sformatf("%s read %04h before a core reset, expected %04h", status_name(i), held[i], expected[i]));
    if (int'(held[8]) < ABSORB_MIN || int'(held[8]) > ABSORB_MAX)
      fail($sformatf("ABSORB_CYCLES %0d outside %0d to %0d", held[8], ABSORB_MIN, ABSORB_MAX));
    if (absorb_known && held[8] != absorb_first)
      fail($sformatf("ABSORB_CYCLES %0d, %0d for the same block before the first fall", held[8], absorb_first));
    absorb_first = held[8];
    absorb_known = 1'b1;

    // fall, reads in reset and the first refresh after it
    @(posedge clk_ref);
    repeat (offset) @(posedge clk_ref);
    #(INPUT_DELAY);
    fall_wrong = 0;
    fall_example = "";
    fork
      core_reset(low_time);
      begin
        wait (!rst_n);
        status_reads_in_reset(held);
      end
    join
    status_after_reset(held);
    status_falls++;
    if (trace)
      $display("%0.3f ns: fall %0d, %0d clk_ref edges after the status reads, %0d wrong reads",
               $realtime, status_falls, offset, fall_wrong);
    if (fall_wrong > 0) begin
      status_falls_failed++;
      fail($sformatf("core reset %0d clk_ref edges after the status reads: %0d wrong reads, first %s",
                     offset, fall_wrong, fall_example));
    end
  endtask

  task automatic stray_beats(input int count, input logic [31:0] groups);
    tap_start();
    for (int k = 0; k < count; k++)
      send_beat(groups[2*k +: 2], blocks[0][80*int'(groups[2*k +: 2]) +: 80], 1'b0);
    tap_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Script interpreter
  // ---------------------------------------------------------------------------
  longint measure_cycles;
  int     measure_blocks;

  task automatic wait_weights(input int count);
    realtime start;
    start = $realtime;
    while (weight_index < count && $realtime - start < WAIT_LIMIT_NS)
      @(posedge clk_ref);
    if (weight_index < count)
      fail($sformatf("only %0d of %0d weight writes seen", weight_index, count));
  endtask

  task automatic print_figures();
    logic [15:0] absorb;
    ring_read(REG_ABSORB_CYCLES, absorb);
    $display("FIGURE absorb_cycles %0d", absorb);
    $display("FIGURE lanes %0d", LANES);
    if (int'(absorb) < ABSORB_MIN || int'(absorb) > ABSORB_MAX)
      fail($sformatf("ABSORB_CYCLES %0d outside %0d to %0d", absorb, ABSORB_MIN, ABSORB_MAX));
  endtask

  task automatic measure(input int stop);
    if (stop == 0) begin
      measure_blocks = blocks_written;
      measure_cycles = ref_cycles;
    end else if (blocks_written - measure_blocks >= 2) begin
      $display("FIGURE block_period_cycles %0d",
               (block_last_cycle - block_first_cycle) / (longint'(blocks_written) - longint'(measure_blocks) - 1));
      $display("FIGURE workload_blocks %0d", blocks_written - measure_blocks);
      $display("FIGURE workload_cycles %0d", ref_cycles - measure_cycles);
    end
  endtask

  task automatic run_script();
    int pc;
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [15:0] value;
    status_set_t expected;
    pc = 0;
    forever begin
      op = script[pc][63:56];
      a = script[pc][55:32];
      b = script[pc][31:0];
      if (trace)
        $display("%0.3f ns: script %0d op %02h a %06h b %08h", $realtime, pc, op, a, b);
      pc++;
      case (op)
        CMD_END: break;
        CMD_WRITE: begin
          burst_in[0] = flit(OP_WRITE, a[7:0], b[15:0]);
          for (int i = 1; i <= int'(a[15:8]); i++) begin
            burst_in[i] = flit(OP_WRITE, script[pc][39:32], script[pc][15:0]);
            pc++;
          end
          ring_writes(int'(a[15:8]) + 1);
        end
        CMD_READ: begin
          ring_read(a[7:0], value);
          if ((value & b[31:16]) != b[15:0])
            fail($sformatf("register %02h read %04h, expected %04h under mask %04h", a[7:0], value, b[15:0], b[31:16]));
        end
        CMD_BLOCK:        send_block(int'(a[15:0]), int'(a[23:16]), int'(b[15:0]), int'(b[17:16]), b[18]);
        CMD_SEND:         send_snapshots(int'(a), int'(b));
        CMD_STROBE:       strobe(int'(b[1:0]), 1'b0, 1);
        CMD_WAIT_WEIGHTS: wait_weights(int'(b));
        CMD_WAIT_NS:      #(real'(b));
        CMD_RESET:        phased_reset(int'(a[1:0]), int'(b[1:0]), int'(a[23:8]), int'(b[31:16]));
        CMD_SCHEDULE: begin
          schedule_which = int'(a[1:0]);
          schedule_count = int'(b[7:0]);
          schedule_clock = int'(b[9:8]);
          schedule_armed = 1'b1;
        end
        CMD_POLL:         poll_status(b[31:16], b[15:0]);
        CMD_FIGURES:      print_figures();
        CMD_MEASURE:      measure(int'(b));
        CMD_FIRST_CYCLE: begin
          if (a[1:0] == 2'(RESET_RING))
            first_cycle_ring();
          else
            first_cycle_core(b[15:0]);
        end
        CMD_FLIT: begin
          burst_in[0] = b;
          ring_burst(1);
          check_flit(0, passed_flit(b));
        end
        CMD_ENTRY: begin
          entry_event = int'(a[1:0]);
          entry_expected_phase = int'(a[3:2]);
          entry_which = int'(a[5:4]);
          entry_offset = int'(b[15:0]);
          resume_pending = int'(b[31:16]);
          entry_armed = 1'b1;
          entry_busy = 1'b1;
          fork
            entry_reset();
          join_none
        end
        CMD_ENTRY_END:    wait_entry();
        CMD_BEATS:        stray_beats(int'(a[7:0]), b);
        CMD_STATUS_FALL: begin
          expected = '0;
          for (int i = 0; i < 4; i++) begin
            expected[i] = script[pc][63-16*i -: 16];
            expected[4+i] = script[pc+1][63-16*i -: 16];
          end
          pc += 2;
          status_fall(int'(a[15:0]), int'(b[15:0]), expected);
        end
        default: begin
          fail($sformatf("unknown script word %016h", script[pc-1]));
          break;
        end
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    string path;
    realtime wall_start;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_iq = '0;
    tap_valid = 1'b0;
    tap_grp = 2'd0;
    slot_strobe = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_ring_in = 1'b0;
    measure_cycles = 0;
    measure_blocks = 0;
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = '0;
    for (int i = 0; i < WEIGHT_WORDS; i++)
      weights[i] = '0;

    #1;
    $readmemh("tests/cases/blocks.hex", blocks);
    path = {"tests/cases/", test_name, ".script.hex"};
    $readmemh(path, script);
    path = {"tests/cases/", test_name, ".weights.hex"};
    $readmemh(path, weights);
    while (weight_total < WEIGHT_WORDS && !weights[weight_total][39])
      weight_total++;
    if (script[0] == '0) begin
      fail($sformatf("no script for run %s", test_name));
      finish_run();
    end
    $display("run %s: clk_ref %0.5f ns, %0d weight writes expected", test_name, period_ns, weight_total);

    // both resets from time zero
    repeat (40) @(posedge clk_ref);
    #(INPUT_DELAY);
    rst_n = 1'b1;
    @(posedge clk_ring);
    #(RING_DELAY + 1.0);
    ring_rst_n = 1'b1;
    #200.0;

    run_script();
    wait_weights(weight_total);
    #2000.0;
    if (weight_index != weight_total)
      fail($sformatf("%0d weight writes seen, %0d expected", weight_index, weight_total));
    finish_run();
  end

endmodule
