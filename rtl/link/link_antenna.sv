// Antenna lane deskew and FIFO writer

module link_antenna #(
  parameter int CRC_LIMIT = 2,
  parameter int SKEW_LOG2 = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_count,
  input  logic        far_down,

  // Lanes, even samples on 0 and odd on 1
  input  logic [1:0]        smp_valid,
  input  logic [1:0][23:0]  smp_data,
  input  logic [1:0][6:0]   smp_seq,
  input  logic [1:0][6:0]   smp_index,
  input  logic [1:0]        smp_slot,
  input  logic [1:0]        locked,
  input  logic [1:0]        trained,
  input  logic [1:0]        code_err,
  input  logic [1:0]        disp_err,
  input  logic [1:0]        comma_err,
  input  logic [1:0]        frame_err,
  input  logic [1:0]        seq_err,
  input  logic [1:0]        crc_err,
  input  logic [1:0]        frame_ok,

  // Elastic FIFO write side
  output logic        wr_valid,
  output logic [25:0] wr_data,
  input  logic        wr_ready,

  output logic        marker,
  output logic        ready,
  output logic        running,
  output logic [15:0] code_count,
  output logic [15:0] disp_count,
  output logic [15:0] crc_count,
  output logic [15:0] seq_count,
  output logic [15:0] overflow_count
);

  localparam int TAG_W   = 1 + 7 + 7;
  localparam int ENTRY_W = 1 + TAG_W + 24;

  logic [1:0]         full, pop, pop_issued, pop_late;
  logic               settled;
  logic [ENTRY_W-1:0] front [2];
  logic [1:0]         front_valid, front_valid_q, front_steady, front_marker;
  logic               tags_equal, mismatch;

  logic [1:0]         crc_run [2];
  logic [1:0]         crc_run_limit;
  logic               phase, lost_pending;
  logic               write_data, write_lost, start_ok;
  logic [25:0]        data_word;

  // Registered fault sources
  logic [1:0]         code_seen, disp_seen, crc_seen, framing_seen;
  logic               lanes_bad, far_seen, mismatch_seen, overflow_seen, fault;

  // Buffer each lane with a registered front entry
  for (genvar l = 0; l < 2; l++) begin : g_skew
    link_skew #(.WIDTH(ENTRY_W), .DEPTH_LOG2(SKEW_LOG2)) skew (
      .clk(clk), .rst(rst), .push(smp_valid[l]),
      .push_data({smp_slot[l] && smp_index[l] == 7'd0, smp_slot[l], smp_seq[l], smp_index[l],
                  smp_data[l]}),
      .pop(pop_issued[l]),
      .front_valid(front_valid[l]), .front(front[l]), .full(full[l])
    );

    // Decode the marker as the sample is pushed, to keep it off the choice below
    assign front_marker[l] = front_valid[l] && front[l][ENTRY_W-1];

    // Count consecutive CRC errors
    always_ff @(posedge clk or posedge rst) begin
      if (rst)                                  crc_run[l] <= '0;
      else if (!trained[l] || frame_ok[l])      crc_run[l] <= '0;
      else if (crc_err[l] && !crc_run_limit[l]) crc_run[l] <= crc_run[l] + 2'd1;
    end
    assign crc_run_limit[l] = crc_run[l] == 2'(CRC_LIMIT);
  end

  // Compare the tags into a register
  // A front is steady when it was valid in the cycle before and no pop reached its buffer then,
  // so it was not loaded and the registered compare belongs to it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tags_equal    <= 1'b0;
      front_valid_q <= '0;
      pop_late      <= '0;
    end else begin
      tags_equal    <= front[0][TAG_W+23:24] == front[1][TAG_W+23:24];
      front_valid_q <= front_valid;
      pop_late      <= pop_issued;
    end
  end

  assign front_steady = front_valid & front_valid_q & ~pop_late;
  assign mismatch     = running && settled && !phase && &front_steady && !tags_equal;

`ifndef SYNTHESIS
  // Check that every choice on the registered compare sees the fronts that it was formed from
  always_ff @(posedge clk)
    if (!rst && settled && &front_steady)
      assert (tags_equal == (front[0][TAG_W+23:24] == front[1][TAG_W+23:24]))
        else $error("link_antenna: registered tag compare %b differs from the fronts", tags_equal);
`endif
  assign ready      = &trained;

  // Register the reasons to stop writing
  // Lane errors come four cycles ahead of the sample that holds the bad
  // character, so the two registers still stop the writer before it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      code_seen     <= '0;
      disp_seen     <= '0;
      crc_seen      <= '0;
      framing_seen  <= '0;
      lanes_bad     <= 1'b1;
      far_seen      <= 1'b0;
      mismatch_seen <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      code_seen     <= code_err;
      disp_seen     <= disp_err;
      crc_seen      <= crc_err;
      framing_seen  <= comma_err | frame_err | seq_err | (smp_valid & full);
      lanes_bad     <= !(&locked) || !(&trained) || |crc_run_limit;
      far_seen      <= far_down;
      mismatch_seen <= mismatch;
      overflow_seen <= wr_valid && !wr_ready && !far_down;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) fault <= 1'b1;
    else     fault <= |(code_seen | disp_seen | framing_seen) || lanes_bad || far_seen ||
                      mismatch_seen || overflow_seen;
  end

  assign start_ok = !fault && !lost_pending && wr_ready;

  // Pair the lanes and choose what to write
  // The pops are registered before they reach the deskew buffers, which keeps the tag compare
  // and the choice off the buffers' load logic. A front popped in the last cycle is not
  // reloaded yet, and the tag compare of a front reloaded in the last cycle is not registered
  // yet, so no choice is made in the two cycles after a pop. A pair then takes six cycles,
  // against 7.5 cycles per sample on each lane.
  assign settled = pop_issued == '0 && pop_late == '0;

  always_comb begin
    pop        = '0;
    write_data = 1'b0;
    data_word  = '0;
    if (settled) begin
      if (phase) begin
        if (front_valid[1]) begin
          pop[1]     = 1'b1;
          write_data = running;
          data_word  = {2'b00, front[1][23:0]};
        end
      end else if (running) begin
        if (&front_steady && tags_equal) begin
          pop[0]     = 1'b1;
          write_data = 1'b1;
          data_word  = {1'b0, front_marker[0], front[0][23:0]};
        end
      end else if (&front_marker) begin
        // Start on a marker pair, or drop it
        if (start_ok) begin
          pop[0]     = 1'b1;
          write_data = 1'b1;
          data_word  = {2'b01, front[0][23:0]};
        end else begin
          pop = 2'b11;
        end
      end else begin
        // Drop everything ahead of a marker, and a marker whose partner never came
        pop[0] = front_valid[0] && (!front_marker[0] || full[0]);
        pop[1] = front_valid[1] && (!front_marker[1] || full[1]);
      end
    end
  end

  assign write_lost = lost_pending && !write_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running      <= 1'b0;
      phase        <= 1'b0;
      lost_pending <= 1'b0;
      marker       <= 1'b0;
      pop_issued   <= '0;
      wr_valid     <= 1'b0;
      wr_data      <= '0;
    end else begin
      pop_issued <= pop;
      wr_valid   <= write_data || write_lost;
      wr_data  <= write_data ? data_word : {2'b10, 24'd0};
      marker   <= write_data && !phase && data_word[24];

      if (write_lost) lost_pending <= 1'b0;

      if (pop[0] && write_data) phase <= 1'b1;
      else if (phase && pop[1]) phase <= 1'b0;

      if (!running && write_data) running <= 1'b1;

      // Stop on a fault and tell the reader through the FIFO
      if (running && fault) begin
        running      <= 1'b0;
        phase        <= 1'b0;
        lost_pending <= 1'b1;
      end
    end
  end

  // Count errors once the lanes are trained
  // Two events at 0xFFFE add one, so the sum never wraps and needs no clamp.
  // Each counter registers whether it has reached 0xFFFE, which keeps the
  // saturation test off the path into its carry chain.
  logic [4:0][15:0] count, sum;
  logic [4:0][1:0]  events;
  logic [4:0]       top;

  assign events = {{1'b0, overflow_seen}, framing_seen | {1'b0, mismatch_seen}, crc_seen,
                   disp_seen, code_seen};

  for (genvar c = 0; c < 5; c++) begin : g_count
    assign sum[c] = count[c] + {14'd0, &events[c] && !top[c], ^events[c] || (&events[c] && top[c])};

    always_ff @(posedge clk or posedge rst_count) begin
      if (rst_count) begin
        count[c] <= '0;
        top[c]   <= 1'b0;
      end else if (ready && !(top[c] && count[c][0])) begin
        count[c] <= sum[c];
        top[c]   <= &sum[c][15:1];
      end
    end
  end

  assign {overflow_count, seq_count, crc_count, disp_count, code_count} = count;

endmodule
