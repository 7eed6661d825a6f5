package gating_pkg;

    localparam int MAX_MACROS = 32;

    // pins of every macro, sampled at each rising edge of its clock
    int macros = 0;
    string macro_path [MAX_MACROS];
    int macro_words [MAX_MACROS];
    logic bist_en [MAX_MACROS];
    logic bist_men [MAX_MACROS];
    logic men [MAX_MACROS];
    bit bist_en_seen [MAX_MACROS];
    int bist_operations [MAX_MACROS];
    int writes [MAX_MACROS];

    // the macros' own checks start after the first reset, since a random start may hold any pin
    bit armed = 0;
    int protocol_errors = 0;

    function automatic int enroll(string path, int words);
        int id = macros;
        if (id >= MAX_MACROS)
            return MAX_MACROS - 1;
        macro_path[id] = parent(path);
        macro_words[id] = words;
        bist_en_seen[id] = 0;
        bist_operations[id] = 0;
        writes[id] = 0;
        macros++;
        return id;
    endfunction

    // the macro that holds the monitor
    function automatic string parent(string path);
        for (int i = path.len() - 1; i > 0; i--)
            if (path[i] == ".")
                return path.substr(0, i - 1);
        return path;
    endfunction

    function automatic void clear_counts();
        for (int id = 0; id < MAX_MACROS; id++) begin
            bist_en_seen[id] = 0;
            bist_operations[id] = 0;
            writes[id] = 0;
        end
    endfunction

endpackage
