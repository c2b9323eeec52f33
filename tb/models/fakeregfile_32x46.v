// Behavioural model of fakeregfile_32x46

module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [45:0] memory [0:31];

  reg [45:0] flip_mask [0:31];
  integer flip_first;
  integer flip_bit;
  integer flip_count;
  integer step;

  // Read the parity-error plusargs
  // With +fakeregfile_32x46_flip=N every read of address N, in every instance, returns bit 0 inverted.
  // +fakeregfile_32x46_flip_bit=B inverts bit B instead, and +fakeregfile_32x46_flip_count=C spreads the error over C
  // addresses from N, the inverted bit moving up by one with each address.
  initial begin
    for (step = 0; step < 32; step = step + 1)
      flip_mask[step] = 46'd0;
    flip_bit = 0;
    flip_count = 1;
    if ($value$plusargs("fakeregfile_32x46_flip=%d", flip_first)) begin
      if (!$value$plusargs("fakeregfile_32x46_flip_bit=%d", flip_bit))
        flip_bit = 0;
      if (!$value$plusargs("fakeregfile_32x46_flip_count=%d", flip_count))
        flip_count = 1;
      for (step = 0; step < flip_count && step < 32; step = step + 1)
        flip_mask[(flip_first + step) % 32][(flip_bit + step) % 46] = 1'b1;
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
