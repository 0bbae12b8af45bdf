// Mask template store

module mask_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [15:0] limits,
  input  logic        mask_write,
  input  logic [7:0]  mask_addr,
  input  logic [15:0] mask_data,
  output logic        busy
);

  logic        write_enable;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic [15:0] sram_data;

  // Register the write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= mask_write;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= mask_addr;
    write_data    <= mask_data;
  end

  sram_2p_256x16 u_mask (
    .clk         (clk),
    .read_enable (read_enable),
    .read_addr   (read_address),
    .read_data   (sram_data),
    .write_enable(write_enable),
    .write_addr  (write_address),
    .write_data  (write_data)
  );

  // Capture the limits at the macro pins
  always_ff @(posedge clk) begin
    limits <= sram_data;
  end

  assign busy = write_enable;

endmodule
