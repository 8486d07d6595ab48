// Revision code tie cells

module tpf_revision #(
  parameter logic [11:0] CODE = 12'h000
) (
  output logic [11:0] code
);

  // Tie cell pair of each bit
  // Both cells of a bit stay in the netlist with only the selected one
  // connected, so that a metal-only change flips the bit by moving its net
  // to the other cell.
  for (genvar i = 0; i < 12; i++) begin : bit_cell
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    assign code[i] = CODE[i] ? high : low;
  end

endmodule
