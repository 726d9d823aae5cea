module sram_2p_256x32 (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      write_enable,
  input  logic [7:0]                write_address,
  input  logic [31:0]               write_data,
  input  logic                      read_enable,
  input  logic [7:0]                read_address,
  output logic [31:0]               read_data,
  input  granville_pkg::bist_bus_t  bist,
  output logic                      bist_fail
);

  logic        bist_enable;
  logic        bist_enable_last;
  logic        functional_blocked;
  logic        macro_bist_enable;
  logic        write_access;
  logic        read_access;
  logic        port_a_bist_access;
  logic        port_b_bist_access;
  logic [31:0] bist_din;
  logic [31:0] port_a_dout;
  logic [31:0] port_b_dout;

  // BIST_EN at the macro, and one cycle later
  // These two flops have no reset, so BIST_EN falls on a clock edge even when
  // rst_n cuts a run short, and the macro never sees an access next to it.
  always_ff @(posedge clk) begin
    bist_enable <= bist.enable;
    bist_enable_last <= bist_enable;
  end

  // The datasheet allows no access in the cycle before or after BIST_EN
  // changes. The bus enable leads the macro pin by a cycle and the last value
  // trails it by one, so together they cover both cycles of either edge.
  assign functional_blocked = bist.enable | bist_enable | bist_enable_last;
  // scan shifts and captures through the flops in front of the macro, so test mode holds
  // every enable and BIST_EN low and the macro is never accessed
  assign write_access = write_enable & ~functional_blocked & ~test_mode;
  assign read_access = read_enable & ~functional_blocked & ~test_mode;

  assign port_a_bist_access = bist.access & ~bist.port & ~test_mode;
  assign port_b_bist_access = bist.access & bist.port & ~test_mode;
  assign macro_bist_enable = bist_enable & ~test_mode;
  assign bist_din = {32{bist.data}};

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_access),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_enable),
    .A_BIST_MEN  (port_a_bist_access),
    .A_BIST_WEN  (bist.write),
    .A_BIST_REN  (bist.read),
    .A_BIST_ADDR (bist.address),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_access),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_address),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (macro_bist_enable),
    .B_BIST_MEN  (port_b_bist_access),
    .B_BIST_WEN  (bist.write),
    .B_BIST_REN  (bist.read),
    .B_BIST_ADDR (bist.address),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  assign read_data = port_b_dout;

  // comparator
  logic        compare_pending;
  logic        compare_port;
  logic        compare_expect;
  logic [31:0] compare_data;
  logic [31:0] mismatch;
  logic [3:0]  group_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_port <= 1'b0;
      compare_expect <= 1'b0;
    end else begin
      compare_pending <= bist.compare;
      compare_port <= bist.port;
      compare_expect <= bist.expect_bit;
    end
  end

  // a BIST read returns on the DOUT of its own port
  assign compare_data = compare_port ? port_b_dout : port_a_dout;
  assign mismatch = compare_data ^ {32{compare_expect}};

  // DOUT arrives 5.5 ns into the cycle, so only a byte-wide reduction is done
  // before the first register and the sticky flag follows a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_error <= 4'b0000;
    end else begin
      for (int group = 0; group < 4; group++) begin
        group_error[group] <= compare_pending & (|mismatch[8 * group +: 8]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (|group_error) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
