// fault: +sram_fault=PATH:ADDRESS:BIT:VALUE[:SKIP] sticks BIT of word ADDRESS at VALUE on every read of each instance whose %m contains PATH ("all" for every instance), after SKIP good reads of that word
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // each port's functional and BIST clocks write the same array
  /* verilator lint_off MULTIDRIVEN */
  reg [31:0] memory [0:255];
  reg [31:0] port_a_out;
  reg [31:0] port_b_out;
  /* verilator lint_on MULTIDRIVEN */

  assign A_DOUT = port_a_out;
  assign B_DOUT = port_b_out;

  // fault injection
  string  instance_path = $sformatf("%m");
  reg     fault_active;
  integer fault_address;
  integer fault_bit;
  reg     fault_value;
  integer fault_skip;
  integer fault_reads;

  function automatic bit path_matches(input string path, input string pattern);
    if (pattern == "all") begin
      return 1'b1;
    end
    for (int start = 0; start + pattern.len() <= path.len(); start++) begin
      if (path.substr(start, start + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string spec;
    string field;
    string pattern;
    int    numbers [0:3];
    int    count;

    fault_active = 1'b0;
    fault_address = 0;
    fault_bit = 0;
    fault_value = 1'b0;
    fault_skip = 0;
    fault_reads = 0;
    if ($value$plusargs("sram_fault=%s", spec)) begin
      pattern = "";
      numbers[3] = 0;
      count = 0;
      field = "";
      for (int index = 0; index <= spec.len(); index++) begin
        if (index == spec.len() || spec[index] == ":") begin
          if (count == 0) begin
            pattern = field;
          end else if (count <= 4) begin
            numbers[count - 1] = field.atoi();
          end
          count++;
          field = "";
        end else begin
          field = {field, spec.substr(index, index)};
        end
      end
      if (count < 4 || count > 5) begin
        $fatal(1, "%m: +sram_fault needs PATH:ADDRESS:BIT:VALUE[:SKIP], got %s", spec);
      end
      if (path_matches(instance_path, pattern)) begin
        fault_active = 1'b1;
        fault_address = numbers[0];
        fault_bit = numbers[1];
        fault_value = (numbers[2] != 0);
        fault_skip = numbers[3];
        $display("%s: word %0d bit %0d stuck at %0d after %0d reads", instance_path, fault_address, fault_bit, fault_value, fault_skip);
      end
    end
  end

  function automatic [31:0] read_word(input [7:0] address);
    reg [31:0] word;
    word = memory[address];
    if (fault_active && {24'd0, address} == fault_address) begin
      if (fault_reads >= fault_skip) begin
        word[fault_bit] = fault_value;
      end
      fault_reads = fault_reads + 1;
    end
    return word;
  endfunction

  // one port cycle: write, write-through or read, as the kit's model
  task automatic port_cycle(input bit port_b, input men, input wen, input ren, input [7:0] address,
                            input [31:0] din, input [31:0] bm);
    reg [31:0] word;
    if (men === 1'b1 && wen === 1'b1) begin
      word = (memory[address] & ~bm) | (din & bm);
      memory[address] <= word;
      if (ren === 1'b1) begin
        if (port_b) begin
          port_b_out <= word;
        end else begin
          port_a_out <= word;
        end
      end
    end else if (men === 1'b1 && ren === 1'b1) begin
      word = read_word(address);
      if (port_b) begin
        port_b_out <= word;
      end else begin
        port_a_out <= word;
      end
    end else if (men !== 1'b0 && (wen !== 1'b0 || ren !== 1'b0)) begin
      // an unknown enable may have written or read anything
      if (wen !== 1'b0) begin
        memory[address] <= 32'hxxxx_xxxx;
      end
      if (port_b) begin
        port_b_out <= 32'hxxxx_xxxx;
      end else begin
        port_a_out <= 32'hxxxx_xxxx;
      end
    end
  endtask

  always @(posedge A_CLK) begin
    if (A_BIST_EN === 1'b0) begin
      port_cycle(1'b0, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
    end
  end

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1) begin
      port_cycle(1'b0, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
    end
  end

  always @(posedge B_CLK) begin
    if (B_BIST_EN === 1'b0) begin
      port_cycle(1'b1, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM);
    end
  end

  always @(posedge B_BIST_CLK) begin
    if (B_BIST_EN === 1'b1) begin
      port_cycle(1'b1, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM);
    end
  end

  // The datasheet allows no access on the clock edge before or after a
  // BIST_EN change, and needs the DLY pins tied to 1. Each edge is checked
  // against the value at the previous edge, with the enables as sampled on
  // that edge.
  reg port_a_enable_last;
  reg port_a_access_last;
  reg port_b_enable_last;
  reg port_b_access_last;

  initial begin
    port_a_enable_last = 1'bx;
    port_a_access_last = 1'b0;
    port_b_enable_last = 1'bx;
    port_b_access_last = 1'b0;
  end

  always @(posedge A_CLK) begin
    reg access;
    access = (A_MEN === 1'b1) || (A_BIST_MEN === 1'b1);
    if (A_DLY !== 1'b1) begin
      $fatal(1, "%s: A_DLY is not 1", instance_path);
    end
    if ((port_a_enable_last === 1'b0 && A_BIST_EN === 1'b1) || (port_a_enable_last === 1'b1 && A_BIST_EN === 1'b0)) begin
      if (access || port_a_access_last) begin
        $fatal(1, "%s: port A access next to an A_BIST_EN change at %0t", instance_path, $realtime);
      end
    end
    port_a_enable_last <= A_BIST_EN;
    port_a_access_last <= access;
  end

  always @(posedge B_CLK) begin
    reg access;
    access = (B_MEN === 1'b1) || (B_BIST_MEN === 1'b1);
    if (B_DLY !== 1'b1) begin
      $fatal(1, "%s: B_DLY is not 1", instance_path);
    end
    if ((port_b_enable_last === 1'b0 && B_BIST_EN === 1'b1) || (port_b_enable_last === 1'b1 && B_BIST_EN === 1'b0)) begin
      if (access || port_b_access_last) begin
        $fatal(1, "%s: port B access next to a B_BIST_EN change at %0t", instance_path, $realtime);
      end
    end
    port_b_enable_last <= B_BIST_EN;
    port_b_access_last <= access;
  end

endmodule
