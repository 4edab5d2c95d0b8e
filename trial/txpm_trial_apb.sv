module txpm_trial_apb #(
    parameter int INSTANCES = 4
) (
    input  logic                       pclk,

    // master
    input  logic [INSTANCES-1:0]       psel,
    input  logic                       penable,
    input  logic                       pwrite,
    input  logic [13:0]                paddr,
    input  logic [31:0]                pwdata,
    input  logic [3:0]                 pstrb,
    output logic [31:0]                prdata,
    output logic                       pready,
    output logic                       pslverr,

    // shared wires to the instances
    output logic [INSTANCES-1:0]       slave_psel,
    output logic                       slave_penable,
    output logic                       slave_pwrite,
    output logic [13:0]                slave_paddr,
    output logic [31:0]                slave_pwdata,
    output logic [3:0]                 slave_pstrb,
    input  logic [INSTANCES*32-1:0]    slave_prdata,
    input  logic [INSTANCES-1:0]       slave_pready,
    input  logic [INSTANCES-1:0]       slave_pslverr
);

    // master stage
    always_ff @(posedge pclk) begin
        slave_psel    <= psel;
        slave_penable <= penable;
        slave_pwrite  <= pwrite;
        slave_paddr   <= paddr;
        slave_pwdata  <= pwdata;
        slave_pstrb   <= pstrb;
    end

    // return from the selected instance
    logic [31:0] selected_prdata;
    logic        selected_pready;
    logic        selected_pslverr;

    always_comb begin
        selected_prdata  = '0;
        selected_pready  = 1'b0;
        selected_pslverr = 1'b0;
        for (int index = 0; index < INSTANCES; index++) begin
            if (slave_psel[index]) begin
                selected_prdata  |= slave_prdata[index*32 +: 32];
                selected_pready  |= slave_pready[index];
                selected_pslverr |= slave_pslverr[index];
            end
        end
    end

    always_ff @(posedge pclk) begin
        prdata  <= selected_prdata;
        pready  <= selected_pready;
        pslverr <= selected_pslverr;
    end

endmodule
