module txpm_tie_pair #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // both cells stay in the layout, so that a change in metal alone can take
  // the other value
  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_L u_high (
      .H (value)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L ()
    );
  end else begin : g_low
    TIEHIx1_ASAP7_75t_L u_high (
      .H ()
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L (value)
    );
  end

endmodule
