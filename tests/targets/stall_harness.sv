// ============================================================================
// stall_harness.sv : bench with a monitor of the stall bound
// ============================================================================

`timescale 1ns/1ps

module stall_harness;

  import stall_probe_pkg::*;

  selenge_tb u_bench ();

  bind clock_gate gate_probe u_gate_probe (
    .gated_clk (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  int bound;
  bit delay_enable;
  bit hide_feeder_hold;

  initial begin
    if (!$value$plusargs("stall_bound=%d", bound)) begin
      bound = 3;
    end
    delay_enable     = $test$plusargs("delay_enable");
    hide_feeder_hold = $test$plusargs("hide_feeder_hold");
    $display("STALL_SETTINGS bound %0d delay_enable %0d hide_feeder_hold %0d", bound, delay_enable,
             hide_feeder_hold);
  end

  // --------------------------------------------------------------------------
  // Delayed enable
  // --------------------------------------------------------------------------
  // For the negative test the tiles' run_en is replaced by a copy of stall_q
  // delayed by one more register than the spine's, so that the tiles freeze
  // one edge late.
  logic [1:0] enable_delayed = 2'b11;

  always @(posedge u_bench.clk) begin
    enable_delayed <= {enable_delayed[0], ~u_bench.dut.u_stall_ctrl.stall_q};
  end

  always @(negedge u_bench.clk) begin
    if (delay_enable) begin
      force u_bench.dut.run_en = {8{enable_delayed[1]}};
    end
  end

  // --------------------------------------------------------------------------
  // Stall causes
  // --------------------------------------------------------------------------
  // A stall's cause is the set of stall_ctrl hold inputs in the cycle before
  // stall_q rose. Each hold is a register on clk, so the value read at the
  // falling edge before the rise is the one that stall_q took.
  typedef enum int {
    CAUSE_FEEDER,
    CAUSE_REORDER,
    CAUSE_BOTH,
    CAUSE_PAUSE,
    CAUSE_NONE
  } cause_t;

  cause_t cause_queue    [$];
  cause_t stall_cause          = CAUSE_NONE;
  bit     feeder_before        = 1'b0;
  bit     reorder_before       = 1'b0;
  bit     pause_before         = 1'b0;
  int     cause_count    [5]   = '{default: 0};
  longint stalled_cycles       = 0;

  function automatic cause_t classify(input bit feeder, input bit reorder, input bit pause);
    if (pause) begin
      return CAUSE_PAUSE;
    end
    if (feeder && reorder) begin
      return CAUSE_BOTH;
    end
    if (feeder) begin
      return CAUSE_FEEDER;
    end
    if (reorder) begin
      return CAUSE_REORDER;
    end
    return CAUSE_NONE;
  endfunction

  // --------------------------------------------------------------------------
  // Stall records
  // --------------------------------------------------------------------------
  // A stall set at edge E and cleared at edge F holds the edges E+3 to F+2.
  // It is judged at F+2, from the last edge that each tile's gates passed.
  longint start_queue   [$];
  longint end_queue     [$];
  bit     stall_before          = 1'b0;
  longint stall_start           = 0;
  longint last_reset            = -100;
  int     stalls                = 0;
  int     excluded              = 0;
  int     worst                 = 0;
  int     worst_tile            = -1;
  longint worst_edge            = -1;
  int     tile_worst    [TILES] = '{default: 0};
  int     tile_at_worst [TILES] = '{default: 0};

  task automatic judge(input longint start, input cause_t cause);
    int freeze;
    if (last_reset >= start - 3) begin
      excluded = excluded + 1;
      return;
    end
    stalls             = stalls + 1;
    cause_count[cause] = cause_count[cause] + 1;
    for (int tile = 0; tile < TILES; tile++) begin
      freeze = (last_pulse[tile] >= start) ? int'(last_pulse[tile] + 1 - start) : 0;
      if (freeze > tile_worst[tile]) begin
        tile_worst[tile]    = freeze;
        tile_at_worst[tile] = 0;
      end
      if (freeze == tile_worst[tile]) begin
        tile_at_worst[tile] = tile_at_worst[tile] + 1;
      end
      if (freeze > worst) begin
        worst      = freeze;
        worst_tile = tile;
        worst_edge = start;
      end
    end
  endtask

  always @(negedge u_bench.clk) begin
    bit stall_now;
    edge_count = edge_count + 1;
    stall_now  = u_bench.dut.u_stall_ctrl.stall_q;

    if (u_bench.dut.reset_n_core !== 2'b11) begin
      last_reset = edge_count;
    end

    if (stall_now) begin
      stalled_cycles = stalled_cycles + 1;
    end

    if (stall_now && !stall_before) begin
      stall_start = edge_count;
      stall_cause = classify(feeder_before, reorder_before, pause_before);
    end
    if (!stall_now && stall_before) begin
      start_queue.push_back(stall_start);
      end_queue.push_back(edge_count + 2);
      cause_queue.push_back(stall_cause);
    end
    stall_before = stall_now;

    // For the negative test feeder_hold is read as 0, so that the stalls it
    // sets are counted with no cause and the cause count must fail.
    feeder_before  = u_bench.dut.u_stall_ctrl.feeder_hold && !hide_feeder_hold;
    reorder_before = u_bench.dut.u_stall_ctrl.reorder_hold;
    pause_before   = u_bench.dut.u_stall_ctrl.pause;

    while (end_queue.size() > 0 && end_queue[0] <= edge_count) begin
      judge(start_queue[0], cause_queue[0]);
      void'(start_queue.pop_front());
      void'(end_queue.pop_front());
      void'(cause_queue.pop_front());
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  final begin
    $display("STALL_BOUND stalls %0d excluded %0d open %0d worst %0d tile %0d edge %0d bound %0d", stalls,
             excluded, end_queue.size() + int'(stall_before), worst, worst_tile, worst_edge, bound);
    for (int tile = 0; tile < TILES; tile++) begin
      $display("STALL_TILE %0d gates %0d worst %0d stalls_at_worst %0d", tile, gates_found[tile],
               tile_worst[tile], tile_at_worst[tile]);
    end
    $display("STALL_CAUSE feeder %0d reorder %0d both %0d pause %0d none %0d cycles %0d edges %0d",
             cause_count[CAUSE_FEEDER], cause_count[CAUSE_REORDER], cause_count[CAUSE_BOTH],
             cause_count[CAUSE_PAUSE], cause_count[CAUSE_NONE], stalled_cycles, edge_count);
    $display("STALL_RESULT %s", (stalls > 0 && worst <= bound) ? "PASS" : "FAIL");
  end

endmodule
