// ============================================================================
// pair_schedule.vh  Covariance pair numbering and lane runs
// ============================================================================
// Included inside a module body, so it carries no include guard: every
// module that includes it gets its own copy of the functions.

// Pairs of a vector
function integer pair_count;
    input integer beams;
    begin
        pair_count = beams * (beams + 1) / 2;
    end
endfunction

// First pair of a row
function integer row_start;
    input integer beams;
    input integer row;
    begin
        row_start = row * beams - row * (row - 1) / 2;
    end
endfunction

// Run of a lane
function integer run_start;
    input integer beams;
    input integer lanes;
    input integer lane;
    integer pairs;
    integer quotient;
    integer excess;
    begin
        pairs    = beams * (beams + 1) / 2;
        quotient = pairs / lanes;
        excess   = pairs % lanes;
        run_start = lane * quotient + ((lane < excess) ? lane : excess);
    end
endfunction

function integer run_length;
    input integer beams;
    input integer lanes;
    input integer lane;
    integer pairs;
    begin
        pairs      = beams * (beams + 1) / 2;
        run_length = pairs / lanes + ((lane < pairs % lanes) ? 1 : 0);
    end
endfunction

// Row and column of a pair
function integer pair_row;
    input integer beams;
    input integer pair;
    integer row;
    begin
        pair_row = 0;
        for (row = 1; row < beams; row = row + 1)
            if (row * beams - row * (row - 1) / 2 <= pair)
                pair_row = row;
    end
endfunction

function integer pair_column;
    input integer beams;
    input integer pair;
    integer row;
    integer first;
    begin
        first = 0;
        for (row = 1; row < beams; row = row + 1)
            if (row * beams - row * (row - 1) / 2 <= pair)
                first = row * beams - row * (row - 1) / 2 - row;
        pair_column = pair - first;
    end
endfunction
