// ---------------------------------------------------------------------------
// pad_supply.sv   Core or IO supply pad wrapper
// ---------------------------------------------------------------------------
module pad_supply #(
    parameter string KIND = "vdd"
) ();

    // Supply kind
    // The pads have no logic pin, so each cell carries keep to survive
    // synthesis. Supply pins are joined by the pad ring abutment.
    // verilator lint_off PINMISSING
    if (KIND == "vss") begin : g_vss
        (* keep *)
        sg13g2_IOPadVss u_cell ();
    end else if (KIND == "iovdd") begin : g_iovdd
        (* keep *)
        sg13g2_IOPadIOVdd u_cell ();
    end else if (KIND == "iovss") begin : g_iovss
        (* keep *)
        sg13g2_IOPadIOVss u_cell ();
    end else begin : g_vdd
        (* keep *)
        sg13g2_IOPadVdd u_cell ();
    end
    // verilator lint_on PINMISSING

endmodule
