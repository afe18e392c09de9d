module output_port (
  input  logic        clk,
  input  logic        clk_half,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        gate_test,
  input  logic        phase,
  input  logic        hold_sync,
  input  logic        fb_valid,
  input  logic [7:0]  fb_data,
  input  logic        fb_start,
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        rec_pop,
  output logic        frame_dropped,
  output logic        idle,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_frame
);

  localparam int DEPTH = 16;
  localparam logic [9:0] FRAME_TAIL = 10'd514;
  localparam logic [7:0] TYPE_RECORD = 8'h03;

  // frame drop on hold
  logic dropping;
  logic keep;
  logic fifo_write;

  assign keep = fb_start ? !hold_sync : !dropping;
  assign fifo_write = fb_valid && keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      frame_dropped <= fb_valid && fb_start && hold_sync;
      if (fb_valid && fb_start) begin
        dropping <= hold_sync;
      end
    end
  end

  // byte fifo
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] fill;
  logic [7:0] storage [DEPTH];
  logic       fifo_read;
  logic       fifo_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic       entry_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write && write_pointer == 4'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= fb_data;
    end

    assign storage[i] = value;
  end

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (fifo_write || fifo_read),
    .test_enable (gate_test),
    .gclk        (fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fill <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      fill <= fill + {4'd0, fifo_write} - {4'd0, fifo_read};
    end
  end

  // byte selection, once a slot
  logic [9:0]  frame_left;
  logic [3:0]  record_left;
  logic [63:0] record_bytes;
  logic        send_record;
  logic        send_frame;
  logic        start_record;
  logic        send;
  logic [7:0]  send_data;

  assign send_record = (record_left != 4'd0);
  assign send_frame = !send_record && (fill != 5'd0);
  assign start_record = !send_record && (fill == 5'd0) && (frame_left == 10'd0) && rec_valid && !hold_sync;
  assign send = send_record || send_frame || start_record;
  assign fifo_read = phase && send_frame;

  always_comb begin
    if (send_record) begin
      send_data = record_bytes[7:0];
    end else if (send_frame) begin
      send_data = storage[read_pointer];
    end else begin
      send_data = TYPE_RECORD;
    end
  end

  // the selection is registered at the end of the phase 1 cycle, so that nothing feeding the boundary registers
  // changes at the clock edge on which clk_half rises
  logic       port_valid;
  logic       port_frame;
  logic [7:0] port_data;
  logic       port_clk;
  logic       frame_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_pop <= 1'b0;
      port_valid <= 1'b0;
      port_frame <= 1'b0;
    end else begin
      rec_pop <= phase && start_record;
      if (phase) begin
        port_valid <= send;
        port_frame <= start_record || (send_frame && frame_left == 10'd0);
      end
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (phase && send),
    .test_enable (gate_test),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
    end else begin
      port_data <= send_data;
    end
  end

  // frame count and fifo read pointer
  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (fifo_read),
    .test_enable (gate_test),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_left <= '0;
      read_pointer <= '0;
    end else begin
      frame_left <= (frame_left == 10'd0) ? FRAME_TAIL : frame_left - 10'd1;
      read_pointer <= read_pointer + 4'd1;
    end
  end

  // the unit clock may stop only when nothing is stored or on its way to the boundary registers, because they run
  // on clk_half and would repeat a held byte
  assign idle = (fill == 5'd0) && (frame_left == 10'd0) && (record_left == 4'd0) && !port_valid && !rec_pop;

  // record bytes, least significant first
  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (phase && (start_record || send_record)),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (start_record) begin
      record_bytes <= rec_data;
    end else begin
      record_bytes <= {8'd0, record_bytes[63:8]};
    end
  end

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_left <= '0;
    end else if (start_record) begin
      record_left <= 4'd8;
    end else begin
      record_left <= record_left - 4'd1;
    end
  end

  // boundary registers
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= port_valid;
      out_frame <= port_frame;
      out_data <= port_data;
    end
  end

  // stream rules
  always @(posedge clk) begin
    assert (!(fifo_write && fill == 5'(DEPTH))) else $error("output_port: byte fifo overflow");
    assert (!(fb_valid && phase)) else $error("output_port: frame byte in a phase 1 cycle");
  end

endmodule
