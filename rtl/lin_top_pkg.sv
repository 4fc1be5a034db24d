// Linearizer top-level definitions

package lin_top_pkg;

  localparam int PHASES = 16;

  // Advance copy of each phase, 1 for the north copy
  // Phases 0 to 9 sit in tile rows 1 to 3 and take the south copy, phases
  // 10 to 15 sit in rows 4 and 5 and take the north copy.
  localparam logic [PHASES-1:0] NORTH_PHASES = 16'b1111_1100_0000_0000;

  // Phase groups behind one clock gate in the sample and output registers
  // A group never straddles the two halves of NORTH_PHASES.
  localparam int PHASE_GROUPS = 3;

  // First phase of each group, with the end of the last group at index 3
  function automatic int group_first_phase(input int group);
    case (group)
      0: return 0;
      1: return 5;
      2: return 10;
      default: return PHASES;
    endcase
  endfunction

  // Other pipeline registers behind one clock gate
  localparam int GATE_GROUP_WIDTH = 64;

  // Number of gate groups for a stage of the given width
  function automatic int gate_groups(input int width);
    if (width < GATE_GROUP_WIDTH) begin
      return 1;
    end
    return (width + GATE_GROUP_WIDTH / 2) / GATE_GROUP_WIDTH;
  endfunction

  // Table word layout
  localparam int SRAMS = 3;
  localparam int SRAM_WIDTH = 128;
  localparam int TABLE_ADDRESS_WIDTH = 8;
  localparam int FIELD_WIDTH = 24;
  localparam int FRACTION_WIDTH = 8;

endpackage
