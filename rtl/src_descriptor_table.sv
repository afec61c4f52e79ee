// =============================================================================
// src_descriptor_table.sv
// Array descriptors, time rate and their read ports
// =============================================================================

module src_descriptor_table
  import src_pkg::*;
#(
  parameter int N_LANES = 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  input  logic                                 dsc_valid,
  input  logic                                 dsc_write,
  input  logic [DSC_ADDR_W-1:0]                dsc_addr,
  input  logic [WORD_W-1:0]                    dsc_wdata,
  output logic [WORD_W-1:0]                    dsc_rdata,

  input  logic [N_LANES-1:0][ARRAY_W-1:0]      lane_array,
  output logic [N_LANES-1:0][1:0]              lane_kind,
  output logic [N_LANES-1:0][INDEX_W-1:0]      lane_base,
  output logic [N_LANES-1:0][INDEX_W-1:0]      lane_limit,
  output logic [N_LANES-1:0][15:0]             lane_cir_time,
  output logic [N_LANES-1:0][15:0]             lane_pir_time,
  output logic [N_LANES-1:0][TIME_W-1:0]       lane_cbs_bound,
  output logic [N_LANES-1:0][TIME_W-1:0]       lane_pbs_bound,

  output logic [15:0]                          time_rate,
  output logic                                 busy
);

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic [ARRAYS-1:0][1:0]          kind;
  logic [ARRAYS-1:0][INDEX_W-1:0]  base;
  logic [ARRAYS-1:0][INDEX_W-1:0]  limit;
  logic [ARRAYS-1:0][15:0]         cir_time;
  logic [ARRAYS-1:0][15:0]         pir_time;
  logic [ARRAYS-1:0][TIME_W-1:0]   cbs_bound;
  logic [ARRAYS-1:0][TIME_W-1:0]   pbs_bound;

  logic             write_table;
  logic [3:0]       write_array;
  logic [1:0]       write_word;

  assign write_table = dsc_valid && dsc_write && !dsc_addr[6];
  assign write_array = dsc_addr[5:2];
  assign write_word  = dsc_addr[1:0];

  // One gate per descriptor word; the reset opens them all.
  for (genvar d = 0; d < ARRAYS; d++) begin : g_array
    logic [3:0]          word_clk;
    logic [1:0]          kind_q;
    logic [INDEX_W-1:0]  base_q;
    logic [INDEX_W-1:0]  limit_q;
    logic [15:0]         cir_time_q;
    logic [15:0]         pir_time_q;
    logic [TIME_W-1:0]   cbs_bound_q;
    logic [TIME_W-1:0]   pbs_bound_q;

    for (genvar w = 0; w < 4; w++) begin : g_word
      src_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (!rst_n || (write_table && (write_array == 4'(d)) && (write_word == 2'(w)))),
        .test_enable (test_enable),
        .gated_clk   (word_clk[w])
      );
    end

    always_ff @(posedge word_clk[0]) begin
      if (!rst_n) begin
        kind_q  <= KIND_DISABLED;
        base_q  <= '0;
        limit_q <= '0;
      end else begin
        kind_q  <= dsc_wdata[31:30];
        base_q  <= dsc_wdata[12:0];
        limit_q <= dsc_wdata[28:16];
      end
    end

    always_ff @(posedge word_clk[1]) begin
      if (!rst_n) begin
        cir_time_q <= '0;
        pir_time_q <= '0;
      end else begin
        cir_time_q <= dsc_wdata[15:0];
        pir_time_q <= dsc_wdata[31:16];
      end
    end

    always_ff @(posedge word_clk[2]) begin
      if (!rst_n)
        cbs_bound_q <= '0;
      else
        cbs_bound_q <= dsc_wdata;
    end

    always_ff @(posedge word_clk[3]) begin
      if (!rst_n)
        pbs_bound_q <= '0;
      else
        pbs_bound_q <= dsc_wdata;
    end

    assign kind[d]      = kind_q;
    assign base[d]      = base_q;
    assign limit[d]     = limit_q;
    assign cir_time[d]  = cir_time_q;
    assign pir_time[d]  = pir_time_q;
    assign cbs_bound[d] = cbs_bound_q;
    assign pbs_bound[d] = pbs_bound_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      time_rate <= TIME_RATE_RESET;
    else if (dsc_valid && dsc_write && (dsc_addr == DSC_TIME_RATE))
      time_rate <= dsc_wdata[15:0];
  end

  // ---------------------------------------------------------------------------
  // Lane read ports
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      lane_kind[l]      = kind[lane_array[l]];
      lane_base[l]      = base[lane_array[l]];
      lane_limit[l]     = limit[lane_array[l]];
      lane_cir_time[l]  = cir_time[lane_array[l]];
      lane_pir_time[l]  = pir_time[lane_array[l]];
      lane_cbs_bound[l] = cbs_bound[lane_array[l]];
      lane_pbs_bound[l] = pbs_bound[lane_array[l]];
    end
  end

  // ---------------------------------------------------------------------------
  // Register read port
  // ---------------------------------------------------------------------------
  logic                  read_pending;
  logic [DSC_ADDR_W-1:0] read_addr;
  logic [WORD_W-1:0]     read_word;
  logic [3:0]            read_array;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= dsc_valid && !dsc_write;
  end

  always_ff @(posedge clk) begin
    if (dsc_valid && !dsc_write)
      read_addr <= dsc_addr;
  end

  assign read_array = read_addr[5:2];

  always_comb begin
    read_word = '0;
    if (read_addr == DSC_TIME_RATE) begin
      read_word = {16'h0000, time_rate};
    end else if (!read_addr[6]) begin
      case (read_addr[1:0])
        2'd0:    read_word = {kind[read_array], 1'b0, limit[read_array], 3'b000, base[read_array]};
        2'd1:    read_word = {pir_time[read_array], cir_time[read_array]};
        2'd2:    read_word = cbs_bound[read_array];
        default: read_word = pbs_bound[read_array];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dsc_rdata <= '0;
    else if (read_pending)
      dsc_rdata <= read_word;
  end

  assign busy = read_pending;

endmodule
