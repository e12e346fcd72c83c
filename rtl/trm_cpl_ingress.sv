module trm_cpl_ingress
  import trm_pkg::*;
#(
  parameter int RING_ROWS = 8
) (
  input  logic clk,
  input  logic rst_n,

  // fabric completion port
  input  logic fab_cpl_valid,
  output logic fab_cpl_ready,
  input  logic fab_cpl_sop,
  input  logic fab_cpl_eop,
  input  logic [CPL_HDR_BITS-1:0] fab_cpl_hdr,
  input  logic [DATA_BITS-1:0] fab_cpl_data,

  // lookup in the context table
  output logic lookup_valid,
  output logic [15:0] lookup_requester,
  output logic [TAG_BITS-1:0] lookup_tag,

  // bypass ring occupancy
  input  logic [3:0] ring_used,
  input  logic ring_release,
  input  logic stage3_valid,

  // beats behind the one in stage 2
  output logic stage0_valid,
  output logic stage1_valid,

  // stage 2 register, header fields valid with beat_sop
  output logic beat_valid,
  output logic beat_sop,
  output logic beat_eop,
  output logic [DATA_BITS-1:0] beat_data,
  output logic [63:0] beat_passthrough,
  output logic [12:0] beat_byte_count,
  output logic [2:0] beat_status,
  output logic beat_has_data,
  output logic beat_ends_request,
  output logic [12:0] beat_last_offset
);

  logic ready;
  logic accept;

  logic stage0_sop;
  logic stage0_eop;
  logic [CPL_HDR_BITS-1:0] stage0_hdr;
  logic [DATA_BITS-1:0] stage0_data;

  logic [9:0] length;
  logic [12:0] field_bytes;
  logic [12:0] field_byte_count;

  logic stage1_sop;
  logic stage1_eop;
  logic [DATA_BITS-1:0] stage1_data;
  logic [63:0] stage1_passthrough;
  logic [12:0] stage1_byte_count;
  logic [2:0] stage1_status;
  logic stage1_has_data;
  logic stage1_ends_request;
  logic [12:0] stage1_last_offset;

  logic [4:0] pending;
  logic fits_accept;
  logic fits_idle;
  logic fits_release;

  assign fab_cpl_ready = ready & rst_n;
  assign accept = fab_cpl_valid & fab_cpl_ready;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage0_sop <= fab_cpl_sop;
      stage0_eop <= fab_cpl_eop;
      stage0_hdr <= fab_cpl_hdr;
      stage0_data <= fab_cpl_data;
    end
  end

  assign lookup_valid = stage0_valid & stage0_sop;
  assign lookup_requester = stage0_hdr[CPL_RID_LSB +: 16];
  assign lookup_tag = stage0_hdr[CPL_TAG_LSB +: TAG_BITS];

  // header fields
  assign length = stage0_hdr[CPL_LEN_LSB +: 10];
  assign field_bytes = (length == 10'd0) ? 13'd4096 : {1'b0, length, 2'b00};
  assign field_byte_count = (stage0_hdr[CPL_BCOUNT_LSB +: 13] == 13'd0) ? 13'd4096 : stage0_hdr[CPL_BCOUNT_LSB +: 13];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      beat_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_sop <= stage0_sop;
    stage1_eop <= stage0_eop;
    stage1_data <= stage0_data;
    stage1_passthrough <= {stage0_hdr[127:103], stage0_hdr[95:80], stage0_hdr[47:46], stage0_hdr[31], stage0_hdr[29:10]};
    stage1_byte_count <= field_byte_count;
    stage1_status <= stage0_hdr[CPL_STATUS_LSB +: 3];
    stage1_has_data <= stage0_hdr[CPL_DATA_BIT];
    stage1_ends_request <= (field_byte_count == field_bytes);
    stage1_last_offset <= field_bytes - 13'd1;
  end

  // waiting for the lookup result
  always_ff @(posedge clk) begin
    beat_sop <= stage1_sop;
    beat_eop <= stage1_eop;
    beat_data <= stage1_data;
    beat_passthrough <= stage1_passthrough;
    beat_byte_count <= stage1_byte_count;
    beat_status <= stage1_status;
    beat_has_data <= stage1_has_data;
    beat_ends_request <= stage1_ends_request;
    beat_last_offset <= stage1_last_offset;
  end

  // throttle
  // Every beat in stages 0 to 3 may still take a ring row. The compares use registered values,
  // and the late accept and ring release only pick one of them.
  assign pending = {1'b0, ring_used} + 5'(stage0_valid) + 5'(stage1_valid) + 5'(beat_valid) + 5'(stage3_valid) + 5'd1;
  assign fits_accept = (pending <= 5'(RING_ROWS - 1));
  assign fits_idle = (pending <= 5'(RING_ROWS));
  assign fits_release = (pending <= 5'(RING_ROWS + 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (accept) begin
      ready <= ring_release ? fits_idle : fits_accept;
    end else begin
      ready <= ring_release ? fits_release : fits_idle;
    end
  end

endmodule
