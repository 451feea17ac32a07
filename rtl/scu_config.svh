// Build options of the partition.
`ifndef SCU_SCATTER_WIDTH
`define SCU_SCATTER_WIDTH 16
`endif
