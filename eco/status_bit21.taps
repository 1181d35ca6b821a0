# Routed nets that the STATUS bit 21 gates read
# r('X') is register X's true output, p('X') a port, d('X') the routed logic at register X's D pin, and
# n('X', 'Y', V) the patched synthesis's logic at X's D pin with register Y's true output held at V

tap lane_en_n[0] = ~r('u_ahb.ctrl_lane_en[0]')
tap lane_en_n[1] = ~r('u_ahb.ctrl_lane_en[1]')
tap lane_en_n[2] = ~r('u_ahb.ctrl_lane_en[2]')
tap lane_en_n[3] = ~r('u_ahb.ctrl_lane_en[3]')
tap lane_en_n[4] = ~r('u_ahb.ctrl_lane_en[4]')
tap lane_en_n[5] = ~r('u_ahb.ctrl_lane_en[5]')
tap lane_en_n[6] = ~r('u_ahb.ctrl_lane_en[6]')
tap lane_en_n[7] = ~r('u_ahb.ctrl_lane_en[7]')
tap joined[0] = r('u_sched.in_step[0]') & r('u_sched.up_q[0]') & r('u_ahb.ctrl_lane_en[0]')
tap joined[1] = r('u_sched.in_step[1]') & r('u_sched.up_q[1]') & r('u_ahb.ctrl_lane_en[1]')
tap joined[2] = r('u_sched.in_step[2]') & r('u_sched.up_q[2]') & r('u_ahb.ctrl_lane_en[2]')
tap joined[3] = r('u_sched.in_step[3]') & r('u_sched.up_q[3]') & r('u_ahb.ctrl_lane_en[3]')
tap joined[4] = r('u_sched.in_step[4]') & r('u_sched.up_q[4]') & r('u_ahb.ctrl_lane_en[4]')
tap joined[5] = r('u_sched.in_step[5]') & r('u_sched.up_q[5]') & r('u_ahb.ctrl_lane_en[5]')
tap joined[6] = r('u_sched.in_step[6]') & r('u_sched.up_q[6]') & r('u_ahb.ctrl_lane_en[6]')
tap joined[7] = r('u_sched.in_step[7]') & r('u_sched.up_q[7]') & r('u_ahb.ctrl_lane_en[7]')
tap joined_n[0] = ~joined[0]
tap lane_en[0] = r('u_ahb.ctrl_lane_en[0]')
tap joined_n[1] = ~joined[1]
tap lane_en[1] = r('u_ahb.ctrl_lane_en[1]')
tap joined_n[2] = ~joined[2]
tap lane_en[2] = r('u_ahb.ctrl_lane_en[2]')
tap joined_n[3] = ~joined[3]
tap lane_en[3] = r('u_ahb.ctrl_lane_en[3]')
tap joined_n[4] = ~joined[4]
tap lane_en[4] = r('u_ahb.ctrl_lane_en[4]')
tap joined_n[5] = ~joined[5]
tap lane_en[5] = r('u_ahb.ctrl_lane_en[5]')
tap joined_n[6] = ~joined[6]
tap lane_en[6] = r('u_ahb.ctrl_lane_en[6]')
tap joined_n[7] = ~joined[7]
tap lane_en[7] = r('u_ahb.ctrl_lane_en[7]')
tap up[5] = r('u_sched.up_q[5]')
tap in_step_n[5] = ~r('u_sched.in_step[5]')
tap any_joined = joined[0] | joined[1] | joined[2] | joined[3] | joined[4] | joined[5] | joined[6] | joined[7]

# synchronized core reset, which test mode bypasses
tap core_rst_n = (p('test_mode') & p('core_rst_n')) | (~p('test_mode') & r('u_core_reset.stage3'))

# register read capture
tap access = ~r('u_ahb.cstate[0]') & ~r('u_ahb.cstate[1]') & r('u_ahb.armed') & (r('u_ahb.u_request_sync.q') ^ r('u_ahb.acknowledge'))
tap capture = access & ~r('u_ahb.req_write')
tap is_status = r('u_ahb.req_addr[2]') & ~r('u_ahb.req_addr[3]') & r('u_ahb.req_addr[4]') & ~r('u_ahb.req_addr[5]') & ~r('u_ahb.req_addr[6]') & ~r('u_ahb.req_addr[7]') & ~r('u_ahb.req_addr[8]') & ~r('u_ahb.req_addr[9]') & ~r('u_ahb.req_addr[10]') & ~r('u_ahb.req_addr[11]')
tap status_read = n('u_ahb.resp_rdata[21]', 'u_ahb.lanes_joined', 1) & ~n('u_ahb.resp_rdata[21]', 'u_ahb.lanes_joined', 0)
tap rdata21_d = d('u_ahb.resp_rdata[21]')

# STATUS reads in half of the random states
bias u_ahb.req_addr[2] = 1
bias u_ahb.req_addr[3] = 0
bias u_ahb.req_addr[4] = 1
bias u_ahb.req_addr[5] = 0
bias u_ahb.req_addr[6] = 0
bias u_ahb.req_addr[7] = 0
bias u_ahb.req_addr[8] = 0
bias u_ahb.req_addr[9] = 0
bias u_ahb.req_addr[10] = 0
bias u_ahb.req_addr[11] = 0
bias u_ahb.armed = 1
bias u_ahb.cstate[0] = 0
bias u_ahb.cstate[1] = 0
bias u_ahb.req_write = 0
