// Tag compare and parity check of one way for the operation in the compare stage.
module lltlb_slice_compare (
    input  wire [59:0]  tag_word,
    input  wire [54:0]  entry_word,
    input  wire [24:0]  key_tag,
    input  wire [15:0]  key_asid,
    input  wire [15:0]  key_vmid,
    input  wire         fill_global,
    input  wire [1:0]   inv_kind,
    output wire         parity_error,
    output wire         usable,
    output wire         hit,
    output wire         conflict,
    output wire         covered
);

    wire        valid;
    wire        global_page;
    wire [24:0] tag;
    wire [15:0] asid;
    wire [15:0] vmid;
    wire        tag_equal;
    wire        asid_equal;
    wire        vmid_equal;
    reg         kind_covered;

    // TAG WORD FIELDS
    assign valid  = tag_word[0];
    assign global_page = tag_word[1];
    assign tag    = tag_word[26:2];
    assign asid   = tag_word[42:27];
    assign vmid   = tag_word[58:43];

    // PARITY
    assign parity_error = (^tag_word) | (^entry_word);
    assign usable       = valid & ~parity_error;

    // MATCH
    assign tag_equal  = tag == key_tag;
    assign asid_equal = asid == key_asid;
    assign vmid_equal = vmid == key_vmid;

    assign hit      = usable & tag_equal & vmid_equal & (asid_equal | global_page);
    assign conflict = usable & tag_equal & vmid_equal & (asid_equal | global_page | fill_global);

    // INVALIDATION COVER
    always @(*) begin
        case (inv_kind)
            2'd0:    kind_covered = tag_equal & vmid_equal & (asid_equal | global_page);
            2'd1:    kind_covered = ~global_page & asid_equal & vmid_equal;
            2'd2:    kind_covered = vmid_equal;
            default: kind_covered = 1'b1;
        endcase
    end

    assign covered = valid & kind_covered;

endmodule
