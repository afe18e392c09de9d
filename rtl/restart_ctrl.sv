module restart_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic        hold,
  input  logic        fifo_empty,
  input  logic [11:0] fifo_i,
  input  logic [11:0] fifo_q,
  output logic        fifo_pop,
  output logic        smp_valid,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic        dp_restart,
  output logic        datapath_active,
  output logic        adc_idle
);

  // a restart completes a cut spectrum with up to 512 empty items, so the datapath stays active for 544 slots
  // after the idle restart
  localparam logic [10:0] RESTART_SLOTS = 11'd512;
  localparam logic [10:0] ACTIVE_SLOTS = 11'd1056;
  localparam logic [2:0]  FLUSH_SLOTS = 3'd4;

  logic        restart_pending;
  logic        restart_ready;
  logic        deliver;
  logic        issue;
  logic [10:0] quiet_slots;
  logic [9:0]  empty_slots;
  logic        idle_start;
  logic [2:0]  flush_slots;
  logic        flushing;

  // slot decisions in the phase 1 cycle, so that the registered outputs fall on phase 0
  assign restart_ready = restart_pending && !hold;
  assign issue = phase && restart_ready;
  assign fifo_pop = phase && !fifo_empty && !restart_ready;
  assign deliver = fifo_pop && !hold && !flushing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_i <= '0;
      smp_q <= '0;
      dp_restart <= 1'b0;
    end else begin
      smp_valid <= deliver;
      dp_restart <= issue;
      if (deliver) begin
        smp_i <= fifo_i;
        smp_q <= fifo_q;
      end
    end
  end

  // restart requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
    end else if (hold) begin
      restart_pending <= 1'b1;
    end else if (issue) begin
      restart_pending <= 1'b0;
    end else if (phase && !deliver && quiet_slots == RESTART_SLOTS - 11'd1) begin
      restart_pending <= 1'b1;
    end
  end

  // slots since the last sample entered the datapath, where a restart counts as the idle restart, so that
  // every restart is followed by a whole active window and by no second idle restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_slots <= ACTIVE_SLOTS;
    end else if (phase) begin
      if (deliver) begin
        quiet_slots <= '0;
      end else if (issue) begin
        quiet_slots <= RESTART_SLOTS;
      end else if (quiet_slots != '1) begin
        quiet_slots <= quiet_slots + 11'd1;
      end
    end
  end

  // slots in a row with the fifo empty, counted apart from quiet_slots because a held datapath discards what it
  // pops while the adc clock runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_slots <= '0;
    end else if (phase) begin
      if (!fifo_empty) begin
        empty_slots <= '0;
      end else if (empty_slots != RESTART_SLOTS[9:0]) begin
        empty_slots <= empty_slots + 10'd1;
      end
    end
  end

  // The capture registers keep the last pair while adc_clk is stopped, and the first rising edge after it
  // resumes would write that pair. They are reset once the fifo has been empty for 512 slots.
  assign idle_start = phase && fifo_empty && empty_slots == RESTART_SLOTS[9:0] - 10'd1;

  // A pair written just before the capture reset reaches the read side through the pointer synchronizer up to
  // three cycles later. The reset is held for four more slots and every pair popped meanwhile is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_slots <= '0;
    end else if (idle_start) begin
      flush_slots <= FLUSH_SLOTS;
    end else if (phase && flushing) begin
      flush_slots <= flush_slots - 3'd1;
    end
  end

  assign flushing = (flush_slots != '0);
  assign adc_idle = idle_start || flushing;

  assign datapath_active = (quiet_slots < ACTIVE_SLOTS) || restart_ready || dp_restart;

endmodule
