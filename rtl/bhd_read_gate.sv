// Read gate of one channel of the occupancy array: each bank's word gated by that bank's read gate, and the
// gated words ORed over the banks that face each other across the channel.
//
// The module is kept as a hierarchy of its own through synthesis. Flat synthesis otherwise merges the gates of
// banks in different channels, and the capture enable, into single cells, which can stand at no channel's pins
// (design review, Floorplan rework, F1).
(* keep_hierarchy *)
module bhd_read_gate #(
    parameter int WAYS = 2
) (
    input  logic [WAYS-1:0][63:0] bank_data,
    input  logic [WAYS-1:0]       gate_open,
    output logic [63:0]           read_data
);

    always_comb begin
        read_data = '0;
        for (int w = 0; w < WAYS; w++) begin
            read_data = read_data | (bank_data[w] & {64{gate_open[w]}});
        end
    end

endmodule
