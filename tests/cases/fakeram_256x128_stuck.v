// 256x128 SRAM model with one stuck bit in the instance that the plusargs name.
`timescale 1ns / 1ps
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  string  slice_text = "";
  string  way_text = "";
  integer stuck_word = 77;
  integer stuck_bit = 93;
  integer stuck_value = 1;
  bit     faulty = 1'b0;

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0)
      return 1'b1;
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    void'($value$plusargs("stuck_slice=%s", slice_text));
    void'($value$plusargs("stuck_way=%s", way_text));
    void'($value$plusargs("stuck_word=%d", stuck_word));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    faulty = way_text.len() != 0 && contains(path, slice_text) && contains(path, way_text);
    if (faulty)
      $display("STUCK word %0d bit %0d at %0d in %s", stuck_word, stuck_bit, stuck_value, path);
  end

  always @(posedge clk)
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (faulty && addr_in == stuck_word[7:0])
          mem[addr_in][stuck_bit] <= stuck_value[0];
      end
    end

endmodule
