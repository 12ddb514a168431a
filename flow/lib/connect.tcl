# cells added by repair and the clock tree join the supply nets
global_connect
