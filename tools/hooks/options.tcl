# Options of the layout tool (laypnr) beyond OpenROAD's, by step of the flow

# The tree builder trades skew for slack unless bounded; the locked limit is 0.6 ns a domain and
# this leaves room for routing.
dict set tool_option_table cts {-max_skew 0.3}
