// Output stream packer

module out_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             raw_output,
  input  logic             raw_valid,
  input  logic [3:0][9:0]  raw_sample,
  input  logic [1:0]       in_valid,
  input  logic [1:0][15:0] in_i,
  input  logic [1:0][15:0] in_q,
  input  logic [1:0]       in_centre,
  output logic [63:0]      out_tdata,
  output logic [7:0]       out_tkeep,
  output logic [1:0]       out_tuser,
  output logic             out_tvalid
);

  // Raw sample word
  logic [63:0] raw_word;

  for (genvar k = 0; k < 4; k++) begin : g_raw
    assign raw_word[16*k+15:16*k] = {{6{raw_sample[k][9]}}, raw_sample[k]};
  end

  // Interpolant words
  logic [31:0] word0;
  logic [31:0] word1;
  logic        centre0;
  logic        centre1;

  assign word0 = {in_q[0], in_i[0]};
  assign word1 = {in_q[1], in_i[1]};
  assign centre0 = in_centre[0];
  assign centre1 = in_centre[1];

  // Word selection
  logic [63:0] next_data;
  logic [7:0]  next_keep;
  logic [1:0]  next_user;
  logic        next_valid;

  // Zero every field of an idle cycle so that the stream is defined in every cycle
  always_comb begin
    next_data = '0;
    next_keep = 8'h00;
    next_user = 2'b00;
    next_valid = 1'b0;
    if (raw_output) begin
      if (raw_valid) begin
        next_data = raw_word;
        next_keep = 8'hFF;
        next_valid = 1'b1;
      end
    end else begin
      case (in_valid)
        2'b01: begin
          next_data = {32'd0, word0};
          next_keep = 8'h0F;
          next_user = {1'b0, centre0};
          next_valid = 1'b1;
        end
        2'b10: begin
          next_data = {32'd0, word1};
          next_keep = 8'h0F;
          next_user = {1'b0, centre1};
          next_valid = 1'b1;
        end
        2'b11: begin
          next_data = {word1, word0};
          next_keep = 8'hFF;
          next_user = {centre1, centre0};
          next_valid = 1'b1;
        end
        default: begin
          next_valid = 1'b0;
        end
      endcase
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tdata <= '0;
      out_tkeep <= 8'h00;
      out_tuser <= 2'b00;
      out_tvalid <= 1'b0;
    end else begin
      out_tdata <= next_data;
      out_tkeep <= next_keep;
      out_tuser <= next_user;
      out_tvalid <= next_valid;
    end
  end

endmodule
