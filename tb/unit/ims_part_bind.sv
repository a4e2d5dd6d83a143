// Puts the view checker on the inputs of the real lane datapath.
bind ims_lanes ims_part_view_check u_check (.*);
