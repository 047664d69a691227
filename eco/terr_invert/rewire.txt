# The sign of each lane's update moves from the transport register's top bit
# to a register of its own, which holds the sign after TERR_INVERT.
u_tmf_xi.terr_transport[7] u_tmf_xi.sign_transport
u_tmf_xq.terr_transport[7] u_tmf_xq.sign_transport
u_tmf_yi.terr_transport[7] u_tmf_yi.sign_transport
u_tmf_yq.terr_transport[7] u_tmf_yq.sign_transport
