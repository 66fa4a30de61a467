module txc_id_tie #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  // one tie cell a bit
  // A revision made in metal only re-ties these bits, so each one is a kept cell of its own.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    if (VALUE[bit_index]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_tie (.H(value[bit_index]));
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_tie (.L(value[bit_index]));
    end
  end

endmodule
