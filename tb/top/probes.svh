// Internal signals the testbench observes or drives

`define DSP_CLOCK              tb_top.dut.clk_dsp
`define DSP_RESET              tb_top.dut.dsp_reset
`define DSP_READY              tb_top.dut.dsp_ready
`define SLOT                   tb_top.dut.slot
`define SAMPLE_VALID           tb_top.dut.sample_valid
`define SAMPLES                tb_top.dut.samples
`define OUTPUTS_ALLOWED_DSP    tb_top.dut.outputs_allowed_dsp
`define TABLE_WRITE_STROBE     tb_top.dut.table_write_strobe
`define TABLE_ADDRESS          tb_top.dut.engine_table_address
`define TABLE_WRITE_DATA       tb_top.dut.engine_write_data
`define RAMP_LEVEL             tb_top.dut.ramp_level
`define SEQUENCER_STATE        tb_top.dut.sequencer_state
`define ETH_CLOCK              tb_top.dut.clk_eth
`define HOST_REQUEST           tb_top.dut.host_request
`define HOST_WRITE             tb_top.dut.host_write
`define HOST_ADDRESS           tb_top.dut.host_address
`define HOST_DATA              tb_top.dut.host_data
`define HOST_ACKNOWLEDGE       tb_top.dut.host_acknowledge
`define HOST_ERROR             tb_top.dut.host_error
`define DSP_RESET_REQUEST      tb_top.dut.dsp_reset_request
`define ADC_BIT_RESET_REQUEST  tb_top.dut.adc_bit_reset_request
`define ADC_BIT_READY          tb_top.dut.adc_bit_ready
`define TRAIN_ACKNOWLEDGE      tb_top.dut.train_acknowledge
`define LANE_OK                tb_top.dut.lane_ok
