module register_bus_stage #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        request_in_valid,
  input  logic        request_in_mapped,
  input  logic        request_in_write,
  input  logic [8:2]  request_in_address,
  input  logic [31:0] request_in_data,
  input  logic [3:0]  request_in_strb,
  output logic        request_out_valid,
  output logic        request_out_mapped,
  output logic        request_out_write,
  output logic [8:2]  request_out_address,
  output logic [31:0] request_out_data,
  output logic [3:0]  request_out_strb,

  input  logic        return_in_valid,
  input  logic        return_in_write,
  input  logic [31:0] return_in_data,
  output logic        return_out_valid,
  output logic        return_out_write,
  output logic [31:0] return_out_data,

  output logic        select,
  input  logic [31:0] read_data
);

  // the channel's registers act on the request as it enters this stage
  assign select = request_in_valid && request_in_mapped && request_in_address[8:6] == 3'(CHANNEL);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_out_valid <= 1'b0;
      return_out_valid <= 1'b0;
    end else begin
      request_out_valid <= request_in_valid;
      return_out_valid <= return_in_valid;
    end
  end

  // a read picks up its data on the way east
  always_ff @(posedge clk) begin
    request_out_mapped <= request_in_mapped;
    request_out_write <= request_in_write;
    request_out_address <= request_in_address;
    request_out_strb <= request_in_strb;
    if (select && !request_in_write) begin
      request_out_data <= read_data;
    end else begin
      request_out_data <= request_in_data;
    end
    return_out_write <= return_in_write;
    return_out_data <= return_in_data;
  end

endmodule
