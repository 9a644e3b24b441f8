# OpenROAD's netlist reader stops on a string-valued dont_touch (stoi). The
# RTL's dont_touch = "true" becomes the integer 1, which the reader takes as
# the instance's dont_touch flag, so the kept lead ties survive the tie repair.
setattr -set dont_touch 1 a:dont_touch
