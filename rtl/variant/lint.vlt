`verilator_config

// armed_sys is part of the common port list and is used by the pulse image only
lint_off -rule UNUSEDSIGNAL -file "*/variant_core.sv" -match "*armed_sys*"

// abort is the name of the supervisor signal in the port list
lint_off -rule SYMRSVDWORD -file "*" -match "*abort*"

// each domain reset also clears the far end of its crossings asynchronously
lint_off -rule SYNCASYNCNET -file "*" -match "*proc_rst*"

// inputs that the empty pulse branch leaves unread
lint_off -rule UNUSEDSIGNAL -file "*/variant_core.sv" -match "*ignored*"
