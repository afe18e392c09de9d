module label_table #(
  parameter  int OPEN_LABELS = 128,
  localparam int LABEL_BITS  = $clog2(OPEN_LABELS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  gate_test,

  input  logic                  find_join,
  input  logic                  find_merge,
  input  logic                  find_new,
  input  logic [LABEL_BITS-1:0] find_a,
  input  logic [LABEL_BITS-1:0] find_b,
  input  logic                  scan_parity,
  output logic [LABEL_BITS-1:0] find_root,
  output logic [LABEL_BITS-1:0] find_victim,
  output logic                  find_merged,
  output logic                  find_allocated,
  output logic                  find_dropped,

  input  logic [LABEL_BITS-1:0] read_a_index,
  input  logic [LABEL_BITS-1:0] read_b_index,
  output logic [47:0]           read_a_stats,
  output logic                  read_a_closable,
  output logic [47:0]           read_b_stats,

  input  logic                  stats_write,
  input  logic [LABEL_BITS-1:0] stats_write_index,
  input  logic [47:0]           stats_write_data,

  input  logic                  sweep,
  input  logic [LABEL_BITS-1:0] sweep_index,
  input  logic                  sweep_parity,

  output logic [7:0]            labels_used
);

  logic                  valid    [OPEN_LABELS];
  logic [LABEL_BITS-1:0] parent   [OPEN_LABELS];
  logic [47:0]           stats    [OPEN_LABELS];
  logic                  unseen   [OPEN_LABELS];
  logic                  closable [OPEN_LABELS];

  logic [LABEL_BITS-1:0] root_a;
  logic [LABEL_BITS-1:0] root_b;
  logic                  merging;
  logic                  free_found;
  logic [LABEL_BITS-1:0] free_index;
  logic                  free_found_next;
  logic [LABEL_BITS-1:0] free_index_next;
  logic                  sweep_frees;
  logic                  used_clk;

  // find hop
  assign root_a  = parent[find_a];
  assign root_b  = parent[find_b];
  assign merging = find_merge && (root_a != root_b);

  assign find_root      = find_new ? free_index : root_a;
  assign find_victim    = root_b;
  assign find_merged    = merging;
  assign find_allocated = find_new && free_found;
  assign find_dropped   = find_new && !free_found;

  // entries
  for (genvar i = 0; i < OPEN_LABELS; i++) begin : g_entry
    localparam logic [LABEL_BITS-1:0] ID = LABEL_BITS'(i);

    logic touch;

    assign touch = ((find_join || find_merge) && (find_a == ID || root_a == ID))
                || (find_merge && (find_b == ID || root_b == ID));

    label_entry #(
      .INDEX      (i),
      .LABEL_BITS (LABEL_BITS)
    ) u_entry (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .allocate     (find_allocated && free_index == ID),
      .touch        (touch),
      .scan_parity  (scan_parity),
      .merge        (merging),
      .victim       (root_b),
      .survivor     (root_a),
      .sweep        (sweep && sweep_index == ID),
      .sweep_parity (sweep_parity),
      .stats_write  (stats_write && stats_write_index == ID),
      .stats_data   (stats_write_data),
      .valid        (valid[i]),
      .parent       (parent[i]),
      .stats        (stats[i]),
      .unseen       (unseen[i]),
      .closable     (closable[i])
    );
  end

  // statistics reads
  assign read_a_stats    = stats[read_a_index];
  assign read_a_closable = closable[read_a_index];
  assign read_b_stats    = stats[read_b_index];

  // lowest free entry
  always_comb begin
    free_found_next = 1'b0;
    free_index_next = '0;
    for (int i = OPEN_LABELS - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_found_next = 1'b1;
        free_index_next = LABEL_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_found <= 1'b0;
      free_index <= '0;
    end else begin
      free_found <= free_found_next;
      free_index <= free_index_next;
    end
  end

  // occupancy
  assign sweep_frees = sweep && unseen[sweep_index];

  clock_gate u_used_gate (
    .clk         (clk),
    .enable      (find_allocated != sweep_frees),
    .test_enable (gate_test),
    .gclk        (used_clk)
  );

  always_ff @(posedge used_clk or negedge rst_n) begin
    if (!rst_n)
      labels_used <= 8'd0;
    else if (find_allocated)
      labels_used <= labels_used + 8'd1;
    else
      labels_used <= labels_used - 8'd1;
  end

endmodule
