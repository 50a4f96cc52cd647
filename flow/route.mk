# Global and detailed route settings for fornax_lnk
