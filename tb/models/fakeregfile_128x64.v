// Behavioural model of fakeregfile_128x64

module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] memory [0:127];

  reg [63:0] flip_mask [0:127];
  integer flip_first;
  integer flip_bit;
  integer flip_count;
  integer step;

  // Read the parity-error plusargs
  // With +fakeregfile_128x64_flip=N every read of address N, in every instance, returns bit 0 inverted.
  // +fakeregfile_128x64_flip_bit=B inverts bit B instead, and +fakeregfile_128x64_flip_count=C spreads the error over C
  // addresses from N, the inverted bit moving up by one with each address.
  initial begin
    for (step = 0; step < 128; step = step + 1)
      flip_mask[step] = 64'd0;
    flip_bit = 0;
    flip_count = 1;
    if ($value$plusargs("fakeregfile_128x64_flip=%d", flip_first)) begin
      if (!$value$plusargs("fakeregfile_128x64_flip_bit=%d", flip_bit))
        flip_bit = 0;
      if (!$value$plusargs("fakeregfile_128x64_flip_count=%d", flip_count))
        flip_count = 1;
      for (step = 0; step < flip_count && step < 128; step = step + 1)
        flip_mask[(flip_first + step) % 128][(flip_bit + step) % 64] = 1'b1;
    end
  end

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
  end

  // Read the old entry
  // A write to the same address on the same edge lands after this read, because both use nonblocking assignments.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in] ^ flip_mask[raddr_in];
  end

endmodule
