// ======================================================================
// es_pll_control.sv: testbench controls of the PLL model
// ======================================================================

`timescale 1ns/1ps

package es_pll_control;

  // Holds lock low while set, with the output clock running
  bit force_unlock = 1'b0;

endpackage
