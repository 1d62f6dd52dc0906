module pis_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [3:0]   wr_slot,
  input  logic [2:0]   wr_quad_index,
  input  logic [1:0]   wr_mode,
  input  logic [255:0] wr_center,
  input  logic [255:0] wr_centroid,
  input  logic         rd_enable,
  input  logic [6:0]   rd_address,
  output logic [511:0] rd_data
);

  localparam int GROUPS = 4;

  // words of the quad by offset
  logic [127:0] center_i;
  logic [127:0] center_j;
  logic [127:0] centroid_i;
  logic [127:0] centroid_j;
  logic [127:0] offset_word [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      center_i[32*p +: 32] = wr_center[64*p +: 32];
      center_j[32*p +: 32] = wr_center[64*p+32 +: 32];
      centroid_i[32*p +: 32] = wr_centroid[64*p +: 32];
      centroid_j[32*p +: 32] = wr_centroid[64*p+32 +: 32];
    end
  end

  assign offset_word[0] = wr_mode == 2'd1 ? centroid_i : center_i;
  assign offset_word[1] = wr_mode == 2'd1 ? centroid_j : center_j;
  assign offset_word[2] = centroid_i;
  assign offset_word[3] = centroid_j;

  // read enable one cycle behind the macro read
  logic read_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= rd_enable;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic [1:0]   write_offset;
    logic         write_group;
    logic         write_clk;
    logic         write_enable_q;
    logic [6:0]   write_address_q;
    logic [127:0] write_data_q;
    logic         read_clk;
    logic [127:0] read_word;
    logic [127:0] read_data_q;

    // write rotate: offset r of quad position q goes to group (q + r) mod 4
    assign write_offset = 2'(g) - wr_quad_index[1:0];
    assign write_group = wr_valid && (wr_mode == 2'd2 || !write_offset[1]);

    pis_clock_gate u_write_gate (
      .clk_in      (clk),
      .enable      (write_group),
      .test_enable (scan_en),
      .clk_out     (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_address_q <= {wr_slot, wr_quad_index[2], write_offset};
      write_data_q <= offset_word[write_offset];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable_q <= 1'b0;
      end else begin
        write_enable_q <= write_group;
      end
    end

    // macros
    pis_sram_128x64 u_low (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write_enable_q),
      .write_address (write_address_q),
      .write_data    (write_data_q[63:0]),
      .write_mask    ({64{1'b1}}),
      .read_enable   (rd_enable),
      .read_address  (rd_address),
      .read_data     (read_word[63:0])
    );

    pis_sram_128x64 u_high (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write_enable_q),
      .write_address (write_address_q),
      .write_data    (write_data_q[127:64]),
      .write_mask    ({64{1'b1}}),
      .read_enable   (rd_enable),
      .read_address  (rd_address),
      .read_data     (read_word[127:64])
    );

    // read data next to the macros
    pis_clock_gate u_read_gate (
      .clk_in      (clk),
      .enable      (read_valid_q),
      .test_enable (scan_en),
      .clk_out     (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data_q <= read_word;
    end

    assign rd_data[128*g +: 128] = read_data_q;

    // a word is never read at the edge that writes it
    assert property (@(posedge clk) disable iff (!rst_n)
      !(write_enable_q && rd_enable && write_address_q == rd_address));
  end

endmodule
