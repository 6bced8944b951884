// ---------------------------------------------------------------------------
// revision_code.sv   Metal-programmable revision code
// ---------------------------------------------------------------------------
// Each bit of the revision code has a tie-high and a tie-low cell of its
// own, and the bit is taken from one of the two by a wire. A metal change
// moves the wire from one tie output to the other, so the code can follow a
// metal-only revision without new base masks. The cell that is not chosen
// stays placed with its output open. Both cells are instantiated, so that
// synthesis keeps them and the read logic behind them is built for either
// value of each bit.
module revision_code #(
    parameter logic [7:0] VALUE = 8'h01
) (
    output logic [7:0] revision
);

    for (genvar i = 0; i < 8; i++) begin : g_bit
        logic high;
        logic low;

        (* keep *)
        sg13g2_tiehi u_high (
            .L_HI(high)
        );

        (* keep *)
        sg13g2_tielo u_low (
            .L_LO(low)
        );

        // The wire that a metal revision moves
        assign revision[i] = VALUE[i] ? high : low;
    end

endmodule
