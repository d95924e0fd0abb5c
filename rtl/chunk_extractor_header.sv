module chunk_extractor_header (
  input  logic [31:0] dword,
  output logic        valid,
  output logic        chunk,
  output logic [9:0]  length,
  output logic        length_zero
);

  logic [7:0] packet_type;
  logic [7:0] length_high;
  logic [7:0] length_low;
  logic [7:0] check;

  assign packet_type = dword[7:0];
  assign length_high = dword[15:8];
  assign length_low = dword[23:16];
  assign check = dword[31:24];

  // type and check
  logic check_ok;
  logic discarded_type;

  assign check_ok = check == (packet_type ^ length_high ^ length_low);
  assign discarded_type = (packet_type == 8'h00) || (packet_type == 8'h41);
  assign chunk = packet_type == 8'hC1;

  // length range
  logic discarded_length_ok;
  logic chunk_length_ok;

  assign length = {length_high[3:0], length_low[7:2]};
  assign length_zero = length == 10'd0;
  assign discarded_length_ok = (length_high[7:4] == 4'h0) && (length_low[1:0] == 2'b00);
  assign chunk_length_ok = (length_high[7:4] == 4'h0) && (length_low[3:0] == 4'h0) && !length_zero;

  assign valid = check_ok && ((discarded_type && discarded_length_ok) || (chunk && chunk_length_ok));

endmodule
