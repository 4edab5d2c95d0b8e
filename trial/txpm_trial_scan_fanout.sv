module txpm_trial_scan_fanout #(
    parameter int INSTANCES = 4
) (
    input  logic                 scan_en,
    output logic [INSTANCES-1:0] scan_en_leaf
);

    // kit cells, so that the layout can place each buffer beside its instance
    logic root;

    BUFx4_ASAP7_75t_SL u_root (
        .A(scan_en),
        .Y(root)
    );

    for (genvar index = 0; index < INSTANCES; index++) begin : g_leaf
        BUFx4_ASAP7_75t_SL u_leaf (
            .A(root),
            .Y(scan_en_leaf[index])
        );
    end

endmodule
