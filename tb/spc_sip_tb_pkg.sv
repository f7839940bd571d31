// ============================================================================
// spc_sip_tb_pkg.sv
// Hashes, SIP messages and records for directed tests
// ============================================================================

`timescale 1ns/1ps

package spc_sip_tb_pkg;

  // ==========================================================================
  // Hashes
  // ==========================================================================

  localparam logic [63:0] Crc64Polynomial = 64'h42f0_e1eb_a9ea_3693;
  localparam logic [31:0] Crc32Polynomial = 32'h04c1_1db7;
  localparam logic [23:0] Crc24Polynomial = 24'h86_4cfb;

  function automatic logic [63:0] crc64(input string text);
    logic [63:0] crc = '1;

    for (int index = 0; index < text.len(); index++) begin
      crc[63:56] ^= text[index];
      for (int shift = 0; shift < 8; shift++) crc = crc[63] ? (crc << 1) ^ Crc64Polynomial : crc << 1;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32(input string text);
    logic [31:0] crc = '1;

    for (int index = 0; index < text.len(); index++) begin
      crc[31:24] ^= text[index];
      for (int shift = 0; shift < 8; shift++) crc = crc[31] ? (crc << 1) ^ Crc32Polynomial : crc << 1;
    end
    return crc;
  endfunction

  function automatic logic [23:0] crc24(input string text);
    logic [23:0] crc = '1;

    if (text.len() == 0) return '0;
    for (int index = 0; index < text.len(); index++) begin
      crc[23:16] ^= text[index];
      for (int shift = 0; shift < 8; shift++) crc = crc[23] ? (crc << 1) ^ Crc24Polynomial : crc << 1;
    end
    return crc;
  endfunction

  // ==========================================================================
  // Messages
  // ==========================================================================

  localparam string Crlf = "\015\012";

  function automatic string sdp_body(input string address, input int port);
    return {"v=0", Crlf,
            "o=- 2890844526 2890844526 IN IP4 ", address, Crlf,
            "s=-", Crlf,
            "c=IN IP4 ", address, Crlf,
            "t=0 0", Crlf,
            $sformatf("m=audio %0d RTP/AVP 0 8", port), Crlf,
            "a=rtpmap:0 PCMU/8000", Crlf};
  endfunction

  // Subject lines are ignored by the parser and only add length
  function automatic string padding_lines(input int bytes);
    string text = "";

    while (bytes > 12) begin
      int    length = bytes > 72 ? 60 : bytes - 11;
      string line = "Subject: ";

      for (int index = 0; index < length; index++) line = $sformatf("%s%c", line, 97 + index % 26);
      text  = {text, line, Crlf};
      bytes = bytes - length - 11;
    end
    return text;
  endfunction

  function automatic string dialog_headers(input string call_id, input int cseq, input string method,
                                           input string from_tag, input string to_tag, input int padding);
    string to_value = to_tag.len() > 0 ? {"<sip:callee@example.net>;tag=", to_tag} : "<sip:callee@example.net>";

    return {"Via: SIP/2.0/UDP client.example.com:5060;branch=z9hG4bK", call_id, $sformatf("%0d", cseq), Crlf,
            "Max-Forwards: 70", Crlf,
            "From: \"Caller\" <sip:caller@example.com>;tag=", from_tag, Crlf,
            "To: ", to_value, Crlf,
            padding_lines(padding),
            "Call-ID: ", call_id, Crlf,
            $sformatf("CSeq: %0d %s", cseq, method), Crlf,
            "Contact: <sip:caller@client.example.com>", Crlf};
  endfunction

  function automatic string body_headers(input string body);
    if (body.len() == 0) return {"Content-Length: 0", Crlf, Crlf};
    return {"Content-Type: application/sdp", Crlf,
            $sformatf("Content-Length: %0d", body.len()), Crlf, Crlf, body};
  endfunction

  function automatic string sip_request(input string method, input string call_id, input int cseq,
                                        input string from_tag, input string to_tag, input string body,
                                        input int padding);
    return {method, " sip:callee@example.net SIP/2.0", Crlf,
            dialog_headers(call_id, cseq, method, from_tag, to_tag, padding),
            body_headers(body)};
  endfunction

  function automatic string sip_response(input int code, input string call_id, input int cseq,
                                         input string method, input string from_tag, input string to_tag,
                                         input string body);
    return {$sformatf("SIP/2.0 %0d Reason", code), Crlf,
            dialog_headers(call_id, cseq, method, from_tag, to_tag, 0),
            body_headers(body)};
  endfunction

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  typedef struct {
    string       call_id;
    string       from_tag;
    string       to_tag;
    string       via_branch;
    bit          has_cseq;
    logic [31:0] cseq_number;
    logic [3:0]  cseq_method;
    logic [3:0]  request_method;
    logic [9:0]  status_code;
    bit          is_response;
    bit          start_valid;
    logic [31:0] c_addr;
    bit          c_ipv6;
    bit          c_present;
    logic [15:0] m_port;
    bit          m_present;
    bit          sdp;
  } descriptor_t;

  // has_* bits follow from the strings; length_beats from the message
  function automatic logic [255:0] pack_descriptor(input descriptor_t fields, input int beats);
    logic [255:0] word = '0;

    word[63:0]    = fields.call_id.len() > 0 ? crc64(fields.call_id) : '0;
    word[87:64]   = crc24(fields.from_tag);
    word[111:88]  = crc24(fields.to_tag);
    word[135:112] = crc24(fields.via_branch);
    word[167:136] = fields.has_cseq ? fields.cseq_number : '0;
    word[171:168] = fields.has_cseq ? fields.cseq_method : '0;
    word[175:172] = fields.request_method;
    word[185:176] = fields.status_code;
    word[186]     = fields.is_response;
    word[187]     = fields.start_valid;
    word[219:188] = fields.c_addr;
    word[235:220] = fields.m_port;
    word[236]     = fields.c_ipv6;
    word[237]     = fields.c_present;
    word[238]     = fields.m_present;
    word[239]     = fields.call_id.len() > 0;
    word[240]     = fields.from_tag.len() > 0;
    word[241]     = fields.to_tag.len() > 0;
    word[242]     = fields.has_cseq;
    word[243]     = fields.via_branch.len() > 0;
    word[244]     = beats > 256;
    word[245]     = fields.sdp;
    word[255:246] = beats > 1023 ? 10'd1023 : 10'(beats);
    return word;
  endfunction

  // ==========================================================================
  // Export records
  // ==========================================================================

  localparam int ReasonCompleted = 1;
  localparam int ReasonFailed    = 2;
  localparam int ReasonEvicted   = 3;

  function automatic logic [31:0] ipv4(input int first, input int second, input int third, input int fourth);
    return {8'(first), 8'(second), 8'(third), 8'(fourth)};
  endfunction

  function automatic logic [255:0] make_record(input string call_id, input int invite_cseq,
                                               input string from_tag, input string to_tag,
                                               input logic [31:0] caller_addr, input int caller_port,
                                               input logic [31:0] callee_addr, input int callee_port,
                                               input int status, input int reason, input int stream,
                                               input bit answered);
    logic [255:0] record = '0;

    record[63:0]    = crc64(call_id);
    record[95:64]   = 32'(invite_cseq);
    record[119:96]  = crc24(from_tag);
    record[143:120] = crc24(to_tag);
    record[175:144] = caller_addr;
    record[191:176] = 16'(caller_port);
    record[223:192] = callee_addr;
    record[239:224] = 16'(callee_port);
    record[249:240] = 10'(status);
    record[251:250] = 2'(reason);
    record[253:252] = 2'(stream);
    record[254]     = answered;
    record[255]     = 1'b1;
    return record;
  endfunction

endpackage
