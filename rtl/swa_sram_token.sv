// ----------------------------------------------------------------------------
// swa_sram_token.sv : token macro with a write and a read port
// ----------------------------------------------------------------------------

module swa_sram_token (
  input  logic         clk,
  input  logic         rst,
  input  logic         checks_off,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (write_enable | read_enable),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (checks_off || (!(write_enable && read_enable))) else $error("token macro written and read in one cycle");
    end
  end

endmodule
