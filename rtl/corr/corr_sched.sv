// Correlation scheduler

module corr_sched #(
  parameter int LEAD = 13
) (
  input  logic clk,
  input  logic rst,

  input  logic [2:0] blk_tick,

  input  logic acc_done,
  input  logic acc_done_buf,
  input  logic acc_done_set,

  input  logic [1:0][3:0] act_occ_en,
  input  logic [1:0][3:0][1:0][6:0] act_root,

  output logic [2:0] job_start,
  output logic job_buf,
  output logic job_set,
  output logic job_final,
  output logic [2:0][1:0] job_occ,
  output logic [2:0][2:0] job_ant,
  output logic [2:0] job_root,
  output logic [2:0][6:0] job_u,

  input  logic [2:0] job_retire,

  output logic empty_done,
  output logic empty_done_buf,
  output logic empty_done_set,

  output logic overrun
);

  // Issue so that the first FFT input meets a block tick
  localparam logic [6:0] ISSUE_PHASE = 7'((128 - (LEAD % 128)) % 128);
  localparam logic [6:0] LOAD_PHASE  = ISSUE_PHASE - 7'd4;
  localparam logic [6:0] FIRE_PHASE  = ISSUE_PHASE - 7'd1;

  // Track block phase of the lanes
  logic [6:0] phase;
  logic       phase_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase    <= '0;
      phase_ok <= 1'b0;
    end else if (blk_tick[0]) begin
      phase    <= 7'd1;
      phase_ok <= 1'b1;
    end else begin
      phase    <= phase + 7'd1;
    end
  end

  // Flatten table inputs
  // Icarus takes no variable index into a multi-dimensional packed array, so the tables are
  // read through flat vectors and internal arrays are unpacked.
  logic [7:0]   enable_flat;
  logic [111:0] root_flat;

  assign enable_flat = act_occ_en;
  assign root_flat   = act_root;

  // Queue completed sets
  logic [7:0] queue;
  logic [1:0] queue_head, queue_tail;
  logic [2:0] queue_count;
  logic       queue_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      overrun     <= 1'b0;
    end else begin
      overrun <= acc_done && queue_count == 3'd4 && !queue_pop;
      if (acc_done && (queue_count != 3'd4 || queue_pop)) begin
        queue[queue_tail*2 +: 2] <= {acc_done_buf, acc_done_set};
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) queue_head <= queue_head + 2'd1;
      queue_count <= queue_count
                   + 3'(acc_done && (queue_count != 3'd4 || queue_pop))
                   - 3'(queue_pop);
    end
  end

  // Count jobs of each buffer's table
  function automatic logic [4:0] job_count(input logic enable, input logic first,
                                           input logic second);
    if (!enable) return 5'd0;
    return {first && second, first != second, 3'd0};
  endfunction

  logic [4:0] buffer_count [2][4];
  logic       buffer_empty [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_empty[b] = 1'b1;
      for (int o = 0; o < 4; o++) begin
        buffer_count[b][o] = job_count(enable_flat[b*4+o], root_flat[b*56+o*14 +: 7] != 7'd0,
                                       root_flat[b*56+o*14+7 +: 7] != 7'd0);
        if (buffer_count[b][o] != 5'd0) buffer_empty[b] = 1'b0;
      end
    end
  end

  // Register the head set a cycle ahead
  // A set that enters an empty queue is taken from the accumulator's strobe, so these registers
  // hold the head in every cycle in which can_load can rise. They lag for one cycle after a pop,
  // when active or empty_pending is already set. A slot's table copy is reloaded two slots
  // later, long after that slot's sets have left the queue.
  logic [1:0]  head_next, head;
  logic [4:0]  load_count [4];
  logic        load_empty;
  logic [3:0]  load_slot;
  logic [55:0] head_roots;

  assign head_next = queue_count == 3'd0 ? {acc_done_buf, acc_done_set} : queue[queue_head*2 +: 2];

  always_ff @(posedge clk) begin
    head       <= head_next;
    load_empty <= buffer_empty[head_next[1]];
    for (int o = 0; o < 4; o++) begin
      load_count[o] <= buffer_count[head_next[1]][o];
      load_slot[o]  <= root_flat[head_next[1]*56+o*14 +: 7] == 7'd0;
    end
  end

  assign head_roots = head[1] ? root_flat[111:56] : root_flat[55:0];

  // Load the next set and its table
  logic        active, empty_pending, can_load;
  logic        cur_buf, cur_set;
  logic [13:0] roots [4];
  logic [4:0]  remaining [4];
  logic        slot_of [4];
  logic [2:0]  ant_of [4];

  assign can_load  = phase_ok && phase == LOAD_PHASE && !active && !empty_pending
                     && queue_count != 3'd0;
  assign queue_pop = can_load;

  // Rank occasions by remaining jobs
  // Serving the three occasions with the most jobs left reaches the shortest schedule, which is
  // the larger of the busiest occasion's jobs and a third of all jobs, in block periods.
  logic [1:0] rank [4];
  logic [3:0] chosen;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      logic [1:0] ahead;
      ahead = '0;
      for (int p = 0; p < 4; p++) begin
        if (p != o && (remaining[p] > remaining[o] || (remaining[p] == remaining[o] && p < o)))
          ahead = ahead + 2'd1;
      end
      rank[o]   <= ahead;
      chosen[o] <= remaining[o] != 5'd0 && ahead != 2'd3;
    end
  end

  // Find the last period of the set
  logic last_period;

  always_comb begin
    last_period = 1'b1;
    for (int o = 0; o < 4; o++)
      if (remaining[o] != 5'(chosen[o])) last_period = 1'b0;
  end

  // Issue one job per chosen occasion
  logic       issue;
  logic [1:0] occ_q [3];
  logic [2:0] ant_q [3];
  logic       root_q [3];
  logic [6:0] u_q [3];

  assign issue = phase_ok && phase == FIRE_PHASE && active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      empty_pending <= 1'b0;
      cur_buf       <= 1'b0;
      cur_set       <= 1'b0;
      job_start     <= '0;
      job_buf       <= 1'b0;
      job_set       <= 1'b0;
      job_final     <= 1'b0;
      for (int o = 0; o < 4; o++) begin
        remaining[o] <= '0;
        slot_of[o]   <= 1'b0;
        ant_of[o]    <= '0;
      end
      for (int l = 0; l < 3; l++) begin
        occ_q[l]  <= '0;
        ant_q[l]  <= '0;
        root_q[l] <= 1'b0;
        u_q[l]    <= '0;
      end
    end else begin
      job_start <= '0;

      if (can_load) begin
        {cur_buf, cur_set} <= head;
        for (int o = 0; o < 4; o++) begin
          roots[o]     <= head_roots[o*14 +: 14];
          remaining[o] <= load_count[o];
          slot_of[o]   <= load_slot[o];
          ant_of[o]    <= '0;
        end
        if (load_empty) empty_pending <= 1'b1;
        else active <= 1'b1;
      end

      if (issue) begin
        job_buf   <= cur_buf;
        job_set   <= cur_set;
        job_final <= last_period;
        for (int o = 0; o < 4; o++) begin
          if (chosen[o]) begin
            job_start[rank[o]] <= 1'b1;
            occ_q[rank[o]]     <= 2'(o);
            ant_q[rank[o]]     <= ant_of[o];
            root_q[rank[o]]    <= slot_of[o];
            u_q[rank[o]]       <= slot_of[o] ? roots[o][13:7] : roots[o][6:0];
            ant_of[o]    <= ant_of[o] + 3'd1;
            remaining[o] <= remaining[o] - 5'd1;
            if (ant_of[o] == 3'd7) slot_of[o] <= 1'b1;
          end
        end
        if (last_period) active <= 1'b0;
      end

      if (empty_done) empty_pending <= 1'b0;
    end
  end

  for (genvar l = 0; l < 3; l++) begin : job_out
    assign job_occ[l]  = occ_q[l];
    assign job_ant[l]  = ant_q[l];
    assign job_root[l] = root_q[l];
    assign job_u[l]    = u_q[l];
  end

  // Count jobs in flight
  logic [4:0] in_flight;

  always_ff @(posedge clk) begin
    if (rst) in_flight <= '0;
    else in_flight <= in_flight
                    + 5'(job_start[0]) + 5'(job_start[1]) + 5'(job_start[2])
                    - 5'(job_retire[0]) - 5'(job_retire[1]) - 5'(job_retire[2]);
  end

  // Finish a set without jobs after the earlier ones drain
  always_ff @(posedge clk) begin
    if (rst) begin
      empty_done     <= 1'b0;
      empty_done_buf <= 1'b0;
      empty_done_set <= 1'b0;
    end else begin
      empty_done     <= empty_pending && !empty_done && in_flight == '0 && job_start == '0;
      empty_done_buf <= cur_buf;
      empty_done_set <= cur_set;
    end
  end

`ifndef SYNTHESIS
  // Check the registered head against the queue and tables
  logic [1:0]  check_head;
  logic [55:0] check_roots;
  logic [3:0]  check_enable;

  assign check_head   = queue[queue_head*2 +: 2];
  assign check_roots  = check_head[1] ? root_flat[111:56] : root_flat[55:0];
  assign check_enable = check_head[1] ? enable_flat[7:4] : enable_flat[3:0];

  always_ff @(posedge clk) begin
    if (!rst && can_load) begin
      logic       empty;
      logic [4:0] count;
      empty = 1'b1;
      if (head != check_head)
        $error("corr_sched: registered head %b, queue head %b", head, check_head);
      for (int o = 0; o < 4; o++) begin
        count = job_count(check_enable[o], check_roots[o*14 +: 7] != 7'd0,
                          check_roots[o*14+7 +: 7] != 7'd0);
        if (count != 5'd0) empty = 1'b0;
        if (load_count[o] != count)
          $error("corr_sched: occasion %0d registered count %0d, table count %0d",
                 o, load_count[o], count);
        if (load_slot[o] != (check_roots[o*14 +: 7] == 7'd0))
          $error("corr_sched: occasion %0d registered root slot %b", o, load_slot[o]);
      end
      if (load_empty != empty)
        $error("corr_sched: registered empty flag %b, table %b", load_empty, empty);
    end
  end

  // Check lanes run in step
  always_ff @(posedge clk) begin
    if (!rst) assert (blk_tick == 3'b000 || blk_tick == 3'b111)
      else $error("corr_sched: lanes out of step, blk_tick %b", blk_tick);
  end
`endif

endmodule
