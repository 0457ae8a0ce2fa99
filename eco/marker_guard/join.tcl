# Where the guard joins each lane in release 2.1's netlist (%d is the lane)
#
# The pop term enters the match register's set path at _1832_/A, an input of the OR4 that feeds its compare's NOR3,
# and the clear term is the OR3 _1834_ of the lane's reset, locked and flush. Both were found by tracing the fan-in
# of u_deskew%d/matched in the routed database; the join-point report times them at SS.
namespace eval guard {
    variable match_register {u_deskew%d/matched$_SDFFE_PP0P_}
    variable pop_term_pin u_deskew%d/_1832_/A
    variable clear_term_driver u_deskew%d/_1834_
    variable reset_pin u_deskew%d/_1834_/A
    variable enable_pin u_deskew%d/u_history_gate/u_icg/ENA
}
