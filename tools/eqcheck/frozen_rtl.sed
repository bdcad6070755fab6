# ----------------------------------------------------------------------------
# frozen_rtl.sed
# Frozen reference's multiply registers under their shared-module names
# ----------------------------------------------------------------------------

# The shared complex multiply moved these registers one level down. Only the
# names of the reference's nets change, never its logic, so that the checker
# pairs them as it pairs every other register.
s/\\u_image_comp\.part_\([iq]\)_\(high\|low\) /\\u_image_comp.u_image_multiply.part_\1_\2 /g
s/\\u_image_comp\.product_\([iq]\) /\\u_image_comp.u_image_multiply.sum_\1 /g
s/\\g_lane\[0\]\.u_user_lane\.part_\([iq]\)_\(high\|low\) /\\g_lane[0].u_user_lane.u_rotate_multiply.part_\1_\2 /g
s/\\g_lane\[0\]\.u_user_lane\.product_\([iq]\) /\\g_lane[0].u_user_lane.u_rotate_multiply.sum_\1 /g
s/\\u_resid_estimator\.g_residual\.part_\([iq]\)_\(high\|low\) /\\u_resid_estimator.g_residual.u_residual_multiply.part_\1_\2 /g
s/\\u_resid_estimator\.g_residual\.product_\([iq]\) /\\u_resid_estimator.g_residual.u_residual_multiply.sum_\1 /g
