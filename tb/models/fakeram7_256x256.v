// fakeram7_256x256 single-port SRAM, behavioural model
`timescale 1ns / 100fs

module fakeram7_256x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [255:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] mem [0:255];

  integer i;

  // Read the old word, then replace it on a write
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in} === 1'bx)) begin
      // An unknown address or write enable spoils the whole array
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      // Read data lasts one cycle, as in the kit's model
      rd_out <= {256{1'bx}};
    end
  end
endmodule
