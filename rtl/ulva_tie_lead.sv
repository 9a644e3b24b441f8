// Lead value of the LLR ready compare, strapped on kept tie cells.
module ulva_tie_lead (
  output logic [1:0] lead
);

  // A0 straps the value to 1. The B1 metal change swaps the two output nets to
  // make it 2, so both cells must reach layout and no gate may fold the value.
  (* keep, dont_touch = "true" *)
  TIEHIx1_ASAP7_75t_R u_lead_bit0 (
    .H(lead[0])
  );

  (* keep, dont_touch = "true" *)
  TIELOx1_ASAP7_75t_R u_lead_bit1 (
    .L(lead[1])
  );

endmodule
