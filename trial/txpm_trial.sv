module txpm_trial #(
    parameter int INSTANCES = 4
) (
    input  logic                       clk,
    input  logic                       pclk,
    input  logic                       rst_n,
    input  logic                       presetn,

    // crest-factor reduction side
    input  logic [INSTANCES*128-1:0]   cfr_tdata,
    input  logic [INSTANCES-1:0]       cfr_tvalid,

    // dac side
    output logic [INSTANCES*128-1:0]   dac_tdata,
    output logic [INSTANCES-1:0]       dac_tvalid,

    // radio controller
    output logic [INSTANCES*8-1:0]     radio_alarm,

    // apb master
    input  logic [INSTANCES-1:0]       apb_psel,
    input  logic                       apb_penable,
    input  logic                       apb_pwrite,
    input  logic [13:0]                apb_paddr,
    input  logic [31:0]                apb_pwdata,
    input  logic [3:0]                 apb_pstrb,
    output logic [31:0]                apb_prdata,
    output logic                       apb_pready,
    output logic                       apb_pslverr,

    // scan
    input  logic                       scan_en,
    input  logic [7:0]                 scan_in,
    output logic [7:0]                 scan_out
);

    // apb
    logic [INSTANCES-1:0]    slave_psel;
    logic                    slave_penable;
    logic                    slave_pwrite;
    logic [13:0]             slave_paddr;
    logic [31:0]             slave_pwdata;
    logic [3:0]              slave_pstrb;
    logic [INSTANCES*32-1:0] slave_prdata;
    logic [INSTANCES-1:0]    slave_pready;
    logic [INSTANCES-1:0]    slave_pslverr;

    txpm_trial_apb #(.INSTANCES(INSTANCES)) u_apb (
        .pclk,
        .psel          (apb_psel),
        .penable       (apb_penable),
        .pwrite        (apb_pwrite),
        .paddr         (apb_paddr),
        .pwdata        (apb_pwdata),
        .pstrb         (apb_pstrb),
        .prdata        (apb_prdata),
        .pready        (apb_pready),
        .pslverr       (apb_pslverr),
        .slave_psel,
        .slave_penable,
        .slave_pwrite,
        .slave_paddr,
        .slave_pwdata,
        .slave_pstrb,
        .slave_prdata,
        .slave_pready,
        .slave_pslverr
    );

    // scan enable
    logic [INSTANCES-1:0] scan_en_leaf;

    txpm_trial_scan_fanout #(.INSTANCES(INSTANCES)) u_scan_fanout (
        .scan_en,
        .scan_en_leaf
    );

    // scan chains run from instance 0 upward
    logic [INSTANCES:0][7:0] chain;

    assign chain[0] = scan_in;
    assign scan_out = chain[INSTANCES];

    // one column of instances with their neighbours
    for (genvar index = 0; index < INSTANCES; index++) begin : g_slot
        logic [127:0] s_axis_tdata;
        logic         s_axis_tvalid;
        logic [127:0] m_axis_tdata;
        logic         m_axis_tvalid;
        logic [3:0]   alarm_overpower;
        logic [3:0]   alarm_gain;

        txpm_trial_bank #(.WIDTH(129)) u_cfr (
            .clk,
            .d ({cfr_tvalid[index], cfr_tdata[index*128 +: 128]}),
            .q ({s_axis_tvalid, s_axis_tdata})
        );

        txpm u_txpm (
            .clk,
            .rst_n,
            .s_axis_tdata,
            .s_axis_tvalid,
            .m_axis_tdata,
            .m_axis_tvalid,
            .alarm_overpower,
            .alarm_gain,
            .pclk,
            .presetn,
            .apb_psel      (slave_psel[index]),
            .apb_penable   (slave_penable),
            .apb_pwrite    (slave_pwrite),
            .apb_paddr     (slave_paddr),
            .apb_pwdata    (slave_pwdata),
            .apb_pstrb     (slave_pstrb),
            .apb_prdata    (slave_prdata[index*32 +: 32]),
            .apb_pready    (slave_pready[index]),
            .apb_pslverr   (slave_pslverr[index]),
            .scan_en       (scan_en_leaf[index]),
            .scan_in       (chain[index]),
            .scan_out      (chain[index+1])
        );

        txpm_trial_bank #(.WIDTH(129)) u_dac (
            .clk,
            .d ({m_axis_tvalid, m_axis_tdata}),
            .q ({dac_tvalid[index], dac_tdata[index*128 +: 128]})
        );

        txpm_trial_bank #(.WIDTH(8)) u_alarm (
            .clk,
            .d ({alarm_gain, alarm_overpower}),
            .q (radio_alarm[index*8 +: 8])
        );
    end

endmodule
