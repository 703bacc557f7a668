// ============================================================================
// acl_version.sv
// IDCODE version bits from dedicated tie cells
// ============================================================================

module acl_version
  import acl_pkg::*;
(
  output logic [3:0] version
);

  // One kit tie cell per bit, kept through synthesis and layout, so that a
  // metal-only revision changes the version by rewiring the bit's loads.
  (* dont_touch = "true" *) logic [3:0] version_tied;

  if (IDCODE_VERSION[0]) begin : g_bit0
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_version_bit0 (.H (version_tied[0]));
  end else begin : g_bit0
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_version_bit0 (.L (version_tied[0]));
  end

  if (IDCODE_VERSION[1]) begin : g_bit1
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_version_bit1 (.H (version_tied[1]));
  end else begin : g_bit1
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_version_bit1 (.L (version_tied[1]));
  end

  if (IDCODE_VERSION[2]) begin : g_bit2
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_version_bit2 (.H (version_tied[2]));
  end else begin : g_bit2
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_version_bit2 (.L (version_tied[2]));
  end

  if (IDCODE_VERSION[3]) begin : g_bit3
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_version_bit3 (.H (version_tied[3]));
  end else begin : g_bit3
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_version_bit3 (.L (version_tied[3]));
  end

  assign version = version_tied;

endmodule
