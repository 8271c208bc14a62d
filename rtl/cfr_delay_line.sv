module cfr_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_enable,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data
);

  // a sample in the input register in cycle q leaves here in cycle q + 142
  localparam int DELAY = 142;

  // written at the end of q + 1, read at the end of q + 139
  localparam int READ_LAG = 138;

  logic         write_enable;
  logic         read_enable;
  logic [7:0]   write_addr;
  logic [7:0]   read_addr;
  logic [31:0]  write_data;
  logic [31:0]  read_data;
  logic [31:0]  capture;
  logic [DELAY-1:0] valid_delay;

  // memory enables, no reset
  always_ff @(posedge clk) begin
    write_enable <= sram_enable;
    read_enable <= sram_enable;
  end

  // write and read pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= 8'd0;
      read_addr <= 8'(256 - READ_LAG);
      write_data <= 32'd0;
    end else begin
      write_addr <= write_addr + 8'd1;
      read_addr <= read_addr + 8'd1;
      write_data <= in_data;
    end
  end

  cfr_sram_delay u_ram (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // capture at the macro pins, then move towards the subtractor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 32'd0;
      out_data <= 32'd0;
    end else begin
      capture <= read_data;
      out_data <= capture;
    end
  end

  // valid delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[DELAY-2:0], in_valid};
    end
  end

  assign out_valid = valid_delay[DELAY-1];

endmodule
