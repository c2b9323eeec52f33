// Behavioural model of fakeram_256x128

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] memory [0:255];

  reg [127:0] flip_mask [0:255];
  integer flip_first;
  integer flip_bit;
  integer flip_count;
  integer step;

  // Read the parity-error plusargs
  // With +fakeram_256x128_flip=N every read of address N, in every instance, returns bit 0 inverted.
  // +fakeram_256x128_flip_bit=B inverts bit B instead, and +fakeram_256x128_flip_count=C spreads the error over C
  // addresses from N, the inverted bit moving up by one with each address.
  initial begin
    for (step = 0; step < 256; step = step + 1)
      flip_mask[step] = 128'd0;
    flip_bit = 0;
    flip_count = 1;
    if ($value$plusargs("fakeram_256x128_flip=%d", flip_first)) begin
      if (!$value$plusargs("fakeram_256x128_flip_bit=%d", flip_bit))
        flip_bit = 0;
      if (!$value$plusargs("fakeram_256x128_flip_count=%d", flip_count))
        flip_count = 1;
      for (step = 0; step < flip_count && step < 256; step = step + 1)
        flip_mask[(flip_first + step) % 256][(flip_bit + step) % 128] = 1'b1;
    end
  end

  // Read old data and write the whole word
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] ^ flip_mask[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
