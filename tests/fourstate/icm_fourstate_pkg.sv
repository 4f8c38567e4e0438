// Flags shared by the four-state benches and the clock gate model.
package icm_fourstate_pkg;

  bit checking = 1'b0;                     // reset has acted
  int unsigned gate_faults = 0;            // rising clock edges seen by a gate with an unknown enable

endpackage
