# ============================================================================
# eco1_bind.txt : frozen nets that the ECO 1 gates read and rewire
# ============================================================================
#
# A net is named by the cell that drives it, since instance names come from
# synthesis and survive the flow. The master pattern must match, so that a
# changed netlist stops the stage. 'load' lines move a pin from the net of
# the first port to the net of the second.

# port                 driver                                   pin  master
read   status_busy           _47545_                                  Y    AO21x*
read   header_n0             _47468_                                  Y    AO21x*
read   header_n1             _47471_                                  Y    AO21x*
read   header_n2             _47466_                                  Y    AO21x*
read   header_n3             _47463_                                  Y    AO21x*
read   header_n4             _68445_                                  Y    AO21x*
read   header_5              _70511_                                  Y    OA21x*
read   header_6              _70506_                                  Y    OA21x*
read   header_7              _47482_                                  Y    OA21x*
read   header_n60            _47497_                                  Y    AO21x*
read   header_n61            _47459_                                  Y    AO21x*
read   header_62             _47453_                                  Y    OA21x*
read   header_n63            _47449_                                  Y    AO21x*
read   restore_start_n       cmd_restore$_SDFF_PP0_                   QN   *DF*
read   restore_busy_n        restore_busy$_SDFFE_PP0P_                QN   *DF*
read   filter_e2_valid_n     u_dirty_filter.e2_valid$_SDFF_PP0_       QN   *DF*
read   filter_e2_enabled_n   u_dirty_filter.e2_enabled$_DFF_P_        QN   *DF*
read   filter_accept_n       log_accept$_SDFF_PP0_                    QN   *DF*
read   reserve_n[0]          log_reserve[0]$_SDFF_PP0_                QN   *DF*
read   reserve_n[1]          log_reserve[1]$_SDFF_PP0_                QN   *DF*
read   reserve_n[2]          log_reserve[2]$_SDFF_PP0_                QN   *DF*
read   reserve_n[3]          log_reserve[3]$_SDFF_PP0_                QN   *DF*
read   reserve_n[4]          log_reserve[4]$_SDFF_PP0_                QN   *DF*
read   reserve_n[5]          log_reserve[5]$_SDFF_PP0_                QN   *DF*
read   reserve_n[6]          log_reserve[6]$_SDFF_PP0_                QN   *DF*
read   reserve_n[7]          log_reserve[7]$_SDFF_PP0_                QN   *DF*
read   reserve_n[8]          log_reserve[8]$_SDFF_PP0_                QN   *DF*
read   reserve_n[9]          log_reserve[9]$_SDFF_PP0_                QN   *DF*
read   reserve_n[10]         log_reserve[10]$_SDFF_PP0_               QN   *DF*
read   reserve_n[11]         log_reserve[11]$_SDFF_PP0_               QN   *DF*
read   reserve_n[12]         log_reserve[12]$_SDFF_PP0_               QN   *DF*
read   reserve_n[13]         log_reserve[13]$_SDFF_PP0_               QN   *DF*
read   reserve_n[14]         log_reserve[14]$_SDFF_PP0_               QN   *DF*
read   reserve_n[15]         log_reserve[15]$_SDFF_PP0_               QN   *DF*
read   reserve_n[16]         log_reserve[16]$_SDFF_PP0_               QN   *DF*
read   reserve_n[17]         log_reserve[17]$_SDFF_PP0_               QN   *DF*
read   reserve_n[18]         log_reserve[18]$_SDFF_PP0_               QN   *DF*
read   reserve_n[19]         log_reserve[19]$_SDFF_PP0_               QN   *DF*
read   reserve_n[20]         log_reserve[20]$_SDFF_PP0_               QN   *DF*
read   reserve_n[21]         log_reserve[21]$_SDFF_PP0_               QN   *DF*
read   reserve_n[22]         log_reserve[22]$_SDFF_PP0_               QN   *DF*
read   reserve_n[23]         log_reserve[23]$_SDFF_PP0_               QN   *DF*
read   reserve_n[24]         log_reserve[24]$_SDFF_PP0_               QN   *DF*
read   reserve_n[25]         log_reserve[25]$_SDFF_PP0_               QN   *DF*
read   reserve_n[26]         log_reserve[26]$_SDFF_PP0_               QN   *DF*
read   reserve_n[27]         log_reserve[27]$_SDFF_PP0_               QN   *DF*
read   reserve_n[28]         log_reserve[28]$_SDFF_PP0_               QN   *DF*
read   reserve_n[29]         log_reserve[29]$_SDFF_PP0_               QN   *DF*
read   reserve_n[30]         log_reserve[30]$_SDFF_PP0_               QN   *DF*
read   reserve_n[31]         log_reserve[31]$_SDFF_PP0_               QN   *DF*
read   tail_n[0]             log_tail[0]$_SDFFE_PP0P_                 QN   *DF*
read   tail_n[1]             log_tail[1]$_SDFFE_PP0P_                 QN   *DF*
read   tail_n[2]             log_tail[2]$_SDFFE_PP0P_                 QN   *DF*
read   tail_n[3]             log_tail[3]$_SDFFE_PP0P_                 QN   *DF*
read   tail_n[4]             log_tail[4]$_SDFFE_PP0P_                 QN   *DF*
read   tail_n[5]             log_tail[5]$_SDFFE_PP0P_                 QN   *DF*
read   tail_n[6]             log_tail[6]$_SDFFE_PP0P_                 QN   *DF*
read   tail_n[7]             log_tail[7]$_SDFFE_PP0P_                 QN   *DF*
read   tail_n[8]             log_tail[8]$_SDFFE_PP0P_                 QN   *DF*
read   tail_n[9]             log_tail[9]$_SDFFE_PP0P_                 QN   *DF*
read   tail_n[10]            log_tail[10]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[11]            log_tail[11]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[12]            log_tail[12]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[13]            log_tail[13]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[14]            log_tail[14]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[15]            log_tail[15]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[16]            log_tail[16]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[17]            log_tail[17]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[18]            log_tail[18]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[19]            log_tail[19]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[20]            log_tail[20]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[21]            log_tail[21]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[22]            log_tail[22]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[23]            log_tail[23]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[24]            log_tail[24]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[25]            log_tail[25]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[26]            log_tail[26]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[27]            log_tail[27]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[28]            log_tail[28]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[29]            log_tail[29]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[30]            log_tail[30]$_SDFFE_PP0P_                QN   *DF*
read   tail_n[31]            log_tail[31]$_SDFFE_PP0P_                QN   *DF*

# status bit 0 (BUSY) feeds the response header and the OK decode
load   status_busy           status_busy_eco                          _68737_/B
load   status_busy           status_busy_eco                          _47546_/C
