// Correction of release 1.0's Protocol Type decode for MPLS unicast, made from spare cells in a
// metal-only change. Release 1.0's decode stays in place, and the complements of its outputs become
// inputs here: for Protocol Type 0x8847 they are replaced by Next Header 137 and a cleared malformed
// flag, unless the Version is nonzero. Next Header bits 6, 3, 2 and 0 are the same for 0x8847 before
// and after, so they need no change.
// The window bits come inverted, since the layout's scan flops have QN only. The compare is written as
// a tree of two-input NOR and NAND terms, four deep, and each term is kept: the spare cells stand
// 15 to 30 um apart, so every level costs a long wire, and synthesis for area chains twice as deep.
module mpls_decode_patch (
  input  logic [15:0] protocol_type_n,
  input  logic [1:0]  version_n,
  input  logic        old_next_header_7_n,
  input  logic        old_next_header_5_n,
  input  logic        old_next_header_4_n,
  input  logic        old_next_header_1_n,
  input  logic        old_malformed_n,
  output logic        next_header_7,
  output logic        next_header_5,
  output logic        next_header_4,
  output logic        next_header_1,
  output logic        malformed
);

  // Bits that are 1 in 0x8847 (15, 11, 6, 2, 1, 0), in pairs: high when both match
  (* keep *) logic ones_a;
  (* keep *) logic ones_b;
  (* keep *) logic ones_c;
  assign ones_a = ~(protocol_type_n[15] | protocol_type_n[11]);
  assign ones_b = ~(protocol_type_n[6] | protocol_type_n[2]);
  assign ones_c = ~(protocol_type_n[1] | protocol_type_n[0]);

  // Bits that are 0 in 0x8847, in pairs: low when both match
  (* keep *) logic zeros_a_n;
  (* keep *) logic zeros_b_n;
  (* keep *) logic zeros_c_n;
  (* keep *) logic zeros_d_n;
  (* keep *) logic zeros_e_n;
  assign zeros_a_n = ~(protocol_type_n[14] & protocol_type_n[13]);
  assign zeros_b_n = ~(protocol_type_n[12] & protocol_type_n[10]);
  assign zeros_c_n = ~(protocol_type_n[9] & protocol_type_n[8]);
  assign zeros_d_n = ~(protocol_type_n[7] & protocol_type_n[5]);
  assign zeros_e_n = ~(protocol_type_n[4] & protocol_type_n[3]);

  // Second and third levels
  (* keep *) logic zeros_ab;
  (* keep *) logic zeros_cd;
  (* keep *) logic ones_ab_n;
  assign zeros_ab = ~(zeros_a_n | zeros_b_n);
  assign zeros_cd = ~(zeros_c_n | zeros_d_n);
  assign ones_ab_n = ~(ones_a & ones_b);

  (* keep *) logic zeros_abcd_n;
  (* keep *) logic rest;
  (* keep *) logic rest_n;
  assign zeros_abcd_n = ~(zeros_ab & zeros_cd);
  assign rest = ~(zeros_e_n | ones_ab_n);
  assign rest_n = ~(rest & ones_c);

  // Protocol Type 0x8847, and Version 0 with it
  logic mpls;
  logic version_zero;
  assign mpls = ~(zeros_abcd_n | rest_n);
  assign version_zero = version_n == 2'b11;

  assign next_header_7 = ~old_next_header_7_n | mpls;
  assign next_header_5 = ~old_next_header_5_n & ~mpls;
  assign next_header_4 = ~old_next_header_4_n & ~mpls;
  assign next_header_1 = ~old_next_header_1_n & ~mpls;
  assign malformed = ~old_malformed_n & ~(mpls & version_zero);

endmodule
