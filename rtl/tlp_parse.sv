module tlp_parse (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   tc_vc,
  output logic         supported,
  output logic         route_address,
  output logic         route_id,
  output logic [1:0]   class_code,
  output logic         vc,
  output logic         ro,
  output logic         oversize,
  output logic [3:0]   beats,
  output logic [3:0]   last_dwords,
  output logic [5:0]   data_credits,
  output logic         four_dw,
  output logic [43:0]  address_long,
  output logic [11:0]  address_short,
  output logic [7:0]   bus
);

  logic [2:0] fmt;
  logic [4:0] kind;
  logic [2:0] tc;
  logic       digest;
  logic [9:0] length;
  logic       has_data;
  logic       three_dw_only;

  logic       memory;
  logic       io;
  logic       config_request;
  logic       completion;
  logic       message;
  logic       posted;

  logic [7:0] data_dwords;
  logic [7:0] total_dwords;

  // first dword, big-endian within the dword
  assign fmt = header[7:5];
  assign kind = header[4:0];
  assign tc = header[14:12];
  assign digest = header[23];
  assign ro = header[21];
  assign length = {header[17:16], header[31:24]};
  assign has_data = fmt[1];
  assign four_dw = fmt[0];
  assign three_dw_only = !fmt[2] && !fmt[0];

  // type decode
  assign memory = !fmt[2] && (kind == 5'b00000 || (kind == 5'b00001 && !has_data));
  assign io = three_dw_only && kind == 5'b00010;
  assign config_request = three_dw_only && kind[4:1] == 4'b0010;
  assign completion = three_dw_only && kind[4:1] == 4'b0101;
  assign message = !fmt[2] && four_dw && kind[4:3] == 2'b10;

  assign supported = memory || io || config_request || completion || message;
  assign route_address = memory || io;
  assign route_id = config_request || completion;

  // unknown types fall back to the non-posted class for their credits
  assign posted = message || (memory && has_data);
  assign class_code = completion ? 2'd2 : (posted ? 2'd0 : 2'd1);

  assign vc = tc_vc[tc];

  // sizes; anything over 128 dwords is discarded, so 8 bits are enough
  assign oversize = has_data && (length == 10'd0 || length > 10'd128);
  assign data_dwords = has_data ? length[7:0] : 8'd0;
  assign total_dwords = data_dwords + (four_dw ? 8'd4 : 8'd3) + 8'(digest);
  assign beats = 4'((total_dwords + 8'd15) >> 4);
  assign last_dwords = total_dwords[3:0];
  assign data_credits = oversize ? 6'd32 : 6'((data_dwords + 8'd3) >> 2);

  // address bits 63:20 in both header layouts, and target bus
  assign address_long = {header[71:64], header[79:72], header[87:80], header[95:88], header[103:96], header[111:108]};
  assign address_short = {header[71:64], header[79:76]};
  assign bus = header[71:64];

endmodule
