// Input register of one fabric port's R and B channels
module rse_port_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         rvalid,
  input  logic [3:0]   rid,
  input  logic [511:0] rdata,
  input  logic [3:0]   ruser,
  input  logic         rerror,
  input  logic         bvalid,
  input  logic [3:0]   bid,
  input  logic         berror,

  output logic         beat_valid,
  output logic [3:0]   beat_id,
  output logic [511:0] beat_data,
  output logic [3:0]   beat_user,
  output logic         beat_error,
  output logic         write_valid,
  output logic [3:0]   write_id,
  output logic         write_error
);

  // R channel. Only the upper bit of a response code is kept, because EXOKAY is taken as OKAY
  // and SLVERR and DECERR have the same outcome.
  always_ff @(posedge clk)
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= rvalid;

  logic data_clk;

  rse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rvalid),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_id <= rid;
    beat_user <= ruser;
    beat_error <= rerror;
    beat_data <= rdata;
  end

  // B channel
  always_ff @(posedge clk)
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= bvalid;

  always_ff @(posedge clk)
    if (bvalid) begin
      write_id <= bid;
      write_error <= berror;
    end

endmodule
