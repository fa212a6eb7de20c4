// Fault wrapper for the testbench's self-test: the real block, its top renamed
// nvme_tx_digest_core, with one fault on the ring output chosen by +fault=NAME
module nvme_tx_digest #(parameter FOLD_LANES = 1) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [9:0]   s_axis_queue,
  input  logic [31:0]  s_axis_seq,
  input  logic         s_axis_replay,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [9:0]   m_axis_queue,
  output logic [31:0]  m_axis_seq,
  output logic         m_axis_error,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic [5:0]   ring_node_id,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic [63:0] core_data;
  string       fault;
  int          since_load;
  int          since_main;
  int          since_ring;
  int          extra_drops;
  logic        ring_rst_before;
  logic [1:0]  held_kind;
  logic        load_request;
  logic        read_answer;

  nvme_tx_digest_core core (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_queue   (s_axis_queue),
    .s_axis_seq     (s_axis_seq),
    .s_axis_replay  (s_axis_replay),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_queue   (m_axis_queue),
    .m_axis_seq     (m_axis_seq),
    .m_axis_error   (m_axis_error),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (core_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    $display("injected fault: %s", fault);
    since_load = 100;
    since_main = 100;
    since_ring = 100;
    extra_drops = 0;
    ring_rst_before = 1;
    held_kind = 0;
  end

  // Ring cycles since a load arrived and since each reset ended
  assign load_request = ring_in_valid && ring_in_data[63:58] == ring_node_id && ring_in_data[57:56] == 2'd0;

  always @(posedge ring_clk) begin
    since_load <= load_request ? 0 : since_load + 1;
    since_ring <= !ring_rst_n ? 0 : since_ring + 1;
    since_main <= !rst_n ? 0 : since_main + 1;
    ring_rst_before <= ring_rst_n;
    if (ring_rst_before && !ring_rst_n && since_load <= 3) begin
      extra_drops <= extra_drops + 1;
    end
    if (ring_in_valid && ring_in_data[63:58] == ring_node_id && !ring_in_data[57]) begin
      held_kind <= ring_in_data[57:56];
    end
  end

  // Faults on the node's answers
  assign read_answer = core_data[57:56] == 2'd2 && held_kind == 2'd1;

  always_comb begin
    ring_out_data = core_data;
    if (ring_out_valid && core_data[63:58] == ring_node_id) begin
      case (fault)
        "counts_twice": begin
          if (read_answer && core_data[47:46] == 2'd3) begin
            ring_out_data[31:0] = 2 * core_data[31:0];
          end
        end
        "counts_executed": begin
          if (read_answer && core_data[47:46] == 2'd3) begin
            ring_out_data[31:0] = core_data[31:0] + extra_drops;
          end
        end
        "error_low_bit": begin
          if (core_data[57:56] == 2'd3) begin
            ring_out_data[0] = !core_data[0];
          end
        end
        "late_service": begin
          if (core_data[57:56] == 2'd2 && (since_main < 16 || since_ring < 16)) begin
            ring_out_data[57:56] = 2'd3;
          end
        end
        "early_service": begin
          if (core_data[57:56] == 2'd3 && since_main < 5) begin
            ring_out_data[57:56] = 2'd2;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
