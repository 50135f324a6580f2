../../constraints/rtr_top.func.sdc